# Drain enable lemmas

clear = wire("gold.clear_active")
pipeline = wire("gold.issue_valid") + wire("update.stage_valid") + wire("update.w_valid")
bank_two = wire("gold.buffer_occupancy")[4:6]

# Hold every register of the two copies equal
lemma("registers", registers_equal([]))

# Keep the pipeline and bank 2's buffer empty through the clear
lemma("pipeline_empty_in_clear", implies(clear, equal(pipeline, ["0"] * len(pipeline))))
lemma("buffer_empty_in_clear", implies(clear, equal(bank_two, ["0", "0"])))
