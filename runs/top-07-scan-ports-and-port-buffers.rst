Top run 07: one driver for each scan output, and a buffer at every port
=======================================================================

Synthesis ties ``scan_out[86:80]`` low, each bit through a BUFx2 of its
own. The placement stage stitched the top's seven chains by moving each
port onto the last flop's net, and left the seven BUFx2 cells and their
nets in the database. The written netlist then drove each of these ports
twice, once from the tie-off buffer and once by an ``assign``::

   .Y(scan_out[80]));
   assign scan_out[80] = \scan_out[80]2411 ;

The stage now removes the port's old net with the cells that drove only it,
as the slice's stitching does, and feeds each chain through a BUFx2 beside
its first flop and leaves through one beside its last::

   top-place: removed _36_ (BUFx2_ASAP7_75t_L)
   top-place: chain 0 on port 80 holds 670 flops

The shared tie cell stays, because it still ties other pins. The netlist
written from the repaired database has one driver on ``scan_out[80]``.

Port buffers
------------

A look at the repaired database of run 06 found 354 ports whose nets met
logic directly (``evt0_data[0]`` went to an OR4 and two OA211 cells), and
the slices' scan pins met the ports with nothing between them. Sign-off
wants a buffer or pad at every port that switches, so placement now starts
with ``buffer_ports -inputs -outputs``, which added 296 input and 180
output buffers. Each is bound to the stretch of the spine at its port's
edge, so the expiry ports' buffers sit at the north end. In the repaired
database every used port but ``clk`` now meets one buffer alone. ``clk``
gets its buffer with the trunk in the clock stage, and bits 77 to 83 of
each ``evtN_data`` reach no cell.

The top's flow also now bars the cells that the slice's flow bars
(``*xp*``, ``*x1p*``, ``SDFL*``, ``ICG*``, ``DFFHQx4``). Run 06 had
repaired with HB1xp67 and HB3xp67 cells.

The top module's own cells
--------------------------

The cells of the top module itself, which mostly mask the slices' expiry
and credit outputs while the registered reset copy is low, were bound to
the south end of the spine with the ingress. Slice 6's ``exp_valid`` then
ran down to the AND gate at y = 180 um and back up to station 3, which
cost 94 ps at the clock gate of station 3 once the tree was built (run 08).
These 35 cells are now left free and placed by their connections.

====================================  ===================  ===================
Figure (placed, ideal clocks)         Run 06               Run 07
====================================  ===================  ===================
Drivers on ``scan_out[80]``           2                    1
Ports meeting logic directly          354                  1 (``clk``)
SS setup WNS after repair             +2.4 ps              +6.1 ps
FF hold WNS after repair              +15.4 ps             +10.0 ps
Die                                   260.2 x 724.4 um     261.1 x 727.7 um
====================================  ===================  ===================

The die grew because run 07 was built on the routed slice's abstract
(110.43 x 175.5 um), which the flow now reads from the floorplan on.
Whether every port passes sign-off's port-buffer rule is judged in the
sign-off trial of the routed top (run 10).
