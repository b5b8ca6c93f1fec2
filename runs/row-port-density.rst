================================================================================
Row port: the scanner's station flop and the placement density
================================================================================

Run s7's worst setup path at ss_100C_1v60 (-1.933 ns, sign-off's
parasitics) ran from ``u_release/u_sched/scan[2]`` through the tracker's
landed-row read to ``u_tracker/p3_landed[21]``. It took 2.3 ns in the release
unit (the scanner's station register, three buffers of its fan-out and the
``row_station`` mux), 6.3 ns in the tracker's select logic and its buffer
trees and 4.8 ns in the read mux. One net alone took 2.1 ns: the output of
``u_tracker/_09721_`` (clkbuf_8, 5 loads within 306 um) carried 455 fF in
sign-off's extraction, about 2.3 mm of wire, so the route had taken it about
seven times its bounding box round the tracker cells below ``u_sack``. The
other 140 failing endpoints were 27 more row-port endpoints
(``row_landed``, down to -1.43 ns) and the realigner's clock gates and the
parser's flops behind the parser's header decision (down to -0.46 ns).

The runs below start from synthesis with the flow of the working tree of
the day, to global route, four threads, each in a cache build folder. Run d0
is run s5's netlist: its placement has run s5's area to the square micron
(2,846,733 um2), so it repeats run s5 up to the clock tree.

Changes tried
=============

- One-hot read. The tracker read the row as an AND-OR of the 48 rows under
  a one-hot select decoded per source, so that each select line drives only
  its own row's gates. The tracker fell from 11,680 to 9,896 cells, and no
  row-port path was left among the five worst at global route, where the
  verdict's clear of the landed bits became the worst (-0.57 ns). But the
  read's three-row AND-OR gates (424 a222oi) mix rows, and the first global
  route left 2,045 units of overflow below ``u_sack`` against 57 (runs d1,
  d0). It was dropped.
- Scanner's station flop (commit 400f08d). ``row_station`` is a flop of its
  own, loaded one edge ahead, so the port's path starts at a flop with no
  other load. Cycle behaviour is unchanged.
- Realigner's free entry (commit 400f08d). The free entry of the beat queue
  takes the offered beat in every cycle with room, so the entries' clock
  gates open on the queue's own count.
- Placement density 0.32 in place of 0.40 (flow/rsm.cfg.tcl). The bands north
  and south of the SRAMs were 6 to 11% full, so the lower target spreads the
  corridor's logic, the tracker's landed bits first.

Global route
============

Overflow is the router's total after each of the three routes of the stage
(GRT-0096). WNS is at ss_100C_1v60 with global-route parasitics after the
last repair and route, then after the antenna diodes, and TNS after the
diodes; the worst endpoint is the one after the diodes.

===  ==========================  =======  ================  ============  ========  ===================================
run  netlist                     density  overflow          WNS (ns)      TNS (ns)  worst endpoint
===  ==========================  =======  ================  ============  ========  ===================================
d0   run s5's (71d4d63)          0.40     57, 64, 71        -0.68, -0.93  -65.4     u_release/u_parse/hbeat[4]
d1   one-hot read                0.40     2045, 1965, 2073  -0.60, -0.57  -29.2     u_tracker/clock_gate_31_copy16
d2   one-hot read                0.32     160, 187, 174     -0.87, -1.59  -1,519    u_tracker/landed_bits[210]
d3   station flop                0.40     76, 99, 103       -1.36, -1.53  -17.8     u_sack/read_pending
d5   one-hot read, flop          0.32     109, 113, 126     -0.43, -0.52  -6.5      u_tracker/landed_bits[1321]
d6   station flop                0.32     17, 16, 17        -0.11, -0.11  -0.40     u_tracker/u_event_queue/out_data[4]
d7   flop, free entry            0.40     56, 66, 56        -1.02, -1.02  -79.1     u_release/u_parse/hbeat[4]
d8   flop, free entry (400f08d)  0.32     0, 0, 0           -0.27, -0.10  -0.16     u_tracker/p3_landed[11]
===  ==========================  =======  ================  ============  ========  ===================================

The same netlist at the same density can move by half a nanosecond between
placements that differ only in a few cells (d0 and d3 differ only by the
scanner's station flop), so the table is read by its groups of runs and not
by single figures. At 0.40 every run left its worst paths in the tracker
corridor below ``u_sack`` or the parser; at 0.32 with the old read the
overflow fell to 17 units or none, and the worst slack at global route to
about -0.1 ns. The one-hot read was worse at both densities in overflow.

Run d8 is the netlist of commit 400f08d at density 0.32, the flow of the
commit that sets it. Its three global routes ended with no overflow. After
the diodes its worst path (-0.10 ns) runs from the fetch section's
``probe_valid`` through the tracker's choice of the port's station to
``p3_landed[11]``, with a hold buffer (clkdlybuf4s15_2, 0.72 ns) on the way;
the scanner's station no longer appears among the worst paths. The
placer's design area is 2,853,436 um2 at 0.32 against 2,846,652 um2 for
the same netlist at 0.40 (d7), 0.24% more for the longer nets' repair.

Not tried here: the choice of the port's station from the look-ahead of the
fetch section's probe as well (``row_early`` from a flop), which would take
the remaining row-port path's select from flops; and the verdict's clear of
the landed bits (``u_sack/r_data`` to the landed rows' clock gates), which
became the worst path of the one-hot read and whose launch from the SRAM's
read register sits about 0.8 ns after its capture at the gates.

Run s8 takes run d8 through detailed routing, both ECO rounds, finishing and
sign-off; its figures are in the README and the run table.
