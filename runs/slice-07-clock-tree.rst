Slice run 07: the clock tree with its gates at the root
=======================================================

The slice has 32 clock gates (the update pipeline's eight, the FIFO, the
window and the lane inputs, the summaries and the other sweep registers, the
arbiter's buffers, the expiry queue and one for each bank) and 335 flops on
the free clock. The clock stage moves every gate into a column beside the
``clk`` pin, so that an idle unit stops the buffers of its branch as well as
its flops, and then builds the tree with ``clock_tree_synthesis``, the clock
wires estimated on M5 (``set_wire_rc -clock -layer M5``) and LVT buffers.

The first trials ran on a copy of the RTL taken before run 06, the last one
through ``make slice-cts`` on the RTL of run 06.

Trial A: gates at the root, stock tree
--------------------------------------

The tree builder took the 31 gates of that RTL as one macro tree of three
levels and the free flops as a register tree, and balanced them with 44
delay buffers. The flops' arrival at SS was 427 to 478 ps, because each
ICGx1 drove the wire to the middle of its branch itself::

   167.22  898.90 v bank[0].sram_gate/icg/GCLK (ICGx1_ASAP7_75t_R)

Before repair the worst paths were the scan enable into the gates' SE pins
(-230 ps), which do not exist in the functional mode.

Trial B and C: a buffer at each gate
------------------------------------

A BUFx12 was put beside each gate's output before the tree. Made by
``insert_buffer``, the buffers are timing cells, and the tree builder
refused every net behind them (``CTS-0105 ... already has clock buffer``)
and then stopped. Marked as netlist cells they are passed through, and the
gated branches are built below them. ``-macro_clustering_size 32`` to put
the gates on one buffer crashed the builder in ``SinkClustering``, so the
stock clustering stays. With the buffers, the gate's own delay fell to
26 ps, and the flops' arrival to 269 to 316 ps at SS (161 to 194 at FF).

Each bank's clock pin is the only load of its gate, so the builder skips
that net (``CTS-0041 ... has 1 sinks``) and no macro tree forms. The pin
then sat at the end of some 90 um of wire from the root, with 181 ps of
slew at SS. A BUFx8 just north of each bank, beside its clock pin, brought
the slowest clock pin of the slice to 77.5 ps at SS. The banks are clocked
within the flops' spread (303 to 314 ps at SS in the last run), and their
address and data inputs have over 350 ps of setup slack.

Trial D: enables from the reset
-------------------------------

Three gates take their enable straight from ``rst_n`` (the summaries, the
configuration copy and the expiry output). The port's budget of 706 ps from
the mean arrival leaves about 100 ps to a gate at the root, and the reset's
buffer tree ran north to the sweep and back::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: sweep/summary_gate/icg
      -338.03   slack (VIOLATED)

The stage now moves each enable cell that reads a port and drives only its
gate beside the gate, and feeds it from the port buffer, through one
inverter where the tree inverted. Moving every gate's enable cell instead
dragged the sweep's shared enables to the root and failed the summary
writes by 266 ps, so it is limited to those three.

Repair
------

Setup is repaired with ``scan_en`` at 0, as sign-off holds it in the
functional mode, and hold with it free, at SS and FF together. Hold repair
is the large cost of this tree: the chains are stitched by location and
neighbours in a chain hang on different gated branches, so 2,944 of the
3,536 endpoints below the 10 ps margin were scan inputs. It added 4,575
hold buffers in trial D and 4,382 in the last run.

=============================================  ==========  ==========
Figure                                          Trial A     Last run
=============================================  ==========  ==========
Flop clock arrival at SS, spread (ps)           427 - 478   266 - 315
Flop clock arrival at FF, spread (ps)           248 - 290   160 - 188
SS WNS before repair, scan enable free (ps)     -230        -175
SS WNS after repair (ps)                                    4.2
SS TNS after repair (ps)                                    0
FF hold WNS after repair (ps)                               6.9
Hold buffers added                                          4,382
Slowest clock pin at SS (ps)                    181         51.5
Stage time on 8 threads (s)                     77          200
=============================================  ==========  ==========

Trial A was not repaired. The figures after repair are for the functional
mode, with ``scan_en`` at 0. The last run's figures are from
``build/tmr_slice/reports/8_cts_func_timing.txt``, with estimated
parasitics. The clock-pin slew was measured at SS, not at the typical
corner that sign-off reads.
