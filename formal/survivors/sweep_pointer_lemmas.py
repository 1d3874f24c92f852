# Sweep pointer lemmas

clear = wire("gold.arbiter.clear_active")
rows_cleared = wire("gold.arbiter.clear_row")[:4]
pointer_gold = wire("gold.sweep.pointer")
pointer_gate = wire("gate.sweep.pointer")
compare = wire("gold.sweep.visit_valid")
visit_gold = wire("gold.sweep.visit_bucket") + wire("gold.sweep.visit_armed") + wire("gold.sweep.visit_deadline")
visit_gate = wire("gate.sweep.visit_bucket") + wire("gate.sweep.visit_armed") + wire("gate.sweep.visit_deadline")

# Hold every other register equal
lemma("registers", registers_equal(["sweep.pointer", "sweep.visit_bucket", "sweep.visit_armed", "sweep.visit_deadline"]))

# Let the mutant's pointer run ahead by the rows cleared so far
lemma("pointer_in_clear", implies(clear, equal(pointer_gate, plus(pointer_gold, rows_cleared))))
lemma("pointer_after_clear", implies(negate(clear), equal(pointer_gold, pointer_gate)))

# Use the compare stage only once the pointers agree
lemma("no_compare_in_clear", implies(clear, negate(compare)))
lemma("compare_same", implies(compare, equal(visit_gold, visit_gate)))
