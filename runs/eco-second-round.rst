================================================================================
ECO: setup lost in the ECO's route, and a second round
================================================================================

The ECO of run s5 repaired setup on its own extraction of the first route
from -1.664 ns to +0.079 ns (its margin is 0.10 ns), inserted 1,235 diodes,
changed 1,696 cells and then routed the whole block again from its guides.
Its extraction after that route read -2.975 ns (TNS -104.4 ns), and
sign-off's extraction of the final layout gave the same path:

::

   eco: before  setup -1.664 ns (total -42.439), hold 0.029 ns (total 0.000)
   eco: after   setup -2.975 ns (total -104.390), hold 0.060 ns (total 0.000)

   Startpoint: u_merge/u_land/land_station[1]$_DFF_P_
   Endpoint: u_tracker/clock_gate_13 (clock gating check)
      0.572    7.108 ^ u_tracker/_12164_/Y (sky130_fd_sc_hd__nor3_4)
      4.981   12.089 ^ u_tracker/load_slew5036/X (sky130_fd_sc_hd__clkbuf_1)
      4.208   16.298 v u_tracker/_16199_/Y (sky130_fd_sc_hd__nand2_1)
            -2.975   slack (VIOLATED)

Cause
=====

``load_slew5036`` is a clkbuf_1 that the slew repair put in front of a
group of tracker loads. On the wires of the first route its net was short
enough for a clkbuf_1; the ECO's whole route took that net another way, and
the buffer then drove it at about 5 ns of slew. The ECO's repair ran on the
wires before its route, so nothing saw the new net. Run s1's ECO showed the
same effect on a smaller scale (u_tracker/load_slew5879 at 2.71 ns, its
only electrical miss).

Second round
============

A second round on the ECO's routed block, in a scratch folder, repaired
timing on the new wires: 38 cells resized and 2 buffers added by the slew
repair, setup repaired to +0.111 ns on that extraction, 136 cells new,
resized or moved and 384 nets to route again. Those nets then had to be
routed with every other wire kept.

==============================================  =================================
Route of the 384 nets                           Result
==============================================  =================================
Router in the same session, other wires kept    Stopped in its first pass on a
                                                tracker reset pin without access
                                                point (DRT-1231,
                                                u_tracker/landed_bits[627]
                                                RESET_B), no diode involved
Scratch session from the DEF, every other net   No net routed: the nets were
held as metal, its own global route             selected by name and a generate
                                                block's name kept its escapes
                                                from the DEF; once selected by
                                                identity, its global route
                                                overflowed around the held metal
                                                and the router refused the
                                                guides (DRT-0352)
Scratch session with the calling session's      Passes found 1,526, 207, 165,
guides                                          118, 106, 90, 78, 76 and 76
                                                violations, between the new
                                                wires and the held metal
==============================================  =================================

None of the three gives a clean layout, so the second round is not in the
flow, and run s5 was finished and signed off on the ECO's own route. What
is left to try: keep weak buffers out of the slew repair (a repair that
drives a net of unknown final length with a clkbuf_1 or buf_1 is the cause
here), repair again with the estimate of the ECO's new global route before
its detailed route, and let the scratch session rip up neighbours of the new
wires instead of holding every net as metal.
