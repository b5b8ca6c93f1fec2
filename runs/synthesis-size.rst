================================================================================
Synthesis: cell count and the size parameter
================================================================================

The first synthesis of the complete RTL was run with ``make synth-stations``
(flow/synth/rsm_synth.tcl, Yosys with hierarchy kept, sky130_fd_sc_hd at
ss_100C_1v60) at both ends of the accepted STATIONS range. The requirements
plan about 36,000 cells and the size parameter is set to come nearest to it.

Result
======

The counts below are standard cells; the eight SRAMs come on top. Logic cells
leave out buffers and tie cells, as the sign-off size check does.

========  =======  ===========  =======  =====  ==========  ==========
STATIONS  cells    logic cells  buffers  ties   flip-flops  area (um2)
========  =======  ===========  =======  =====  ==========  ==========
48        47,972   41,949       5,464    559    13,280      502,446
64        52,526   45,527       6,407    592    13,984      540,476
========  =======  ===========  =======  =====  ==========  ==========

The count by unit is set against the plan's estimates in the next table.

==============  ======  ======  ======
unit            48      64      plan
==============  ======  ======  ======
rsm_ingress x4  3,580   3,580   4,400
rsm_tracker     12,743  15,744  5,500
rsm_merge       10,412  10,413  8,000
rsm_release     17,804  19,355  10,000
rsm_aging       177     176     400
rsm_csr         2,902   2,904   4,000
rsm_clocking    9       9       100
wrappers x8     304     304     --
==============  ======  ======  ======

Diagnosis
=========

Each station costs about 285 cells: 188 in the tracker (32 landed-bit flops
with their set and clear logic, and the row select) and 97 in the release unit.
Reaching 36,000 cells would need about six stations, far outside the range, so
the excess lies in the units and not in the parameter. The tracker's landed
bitmaps alone are about 6,500 cells at 64 stations, a cost the plan's estimate
did not carry. The release unit holds four turns in flight, a 128-bit realigner
and the ICV CRC. Merge is dominated by its 4,096 burst-buffer flops.

Decision
========

STATIONS = 48, the value in range nearest the plan. The block is 33% above the
planned 36,000 cells (16% in logic cells) and this stands as an open item in
the README. The locked size limit (cells = 72000) allows 108,000 cells, which
misstates the requirements' plan; signoff/pending carries that row. Clock
gating covers 12,324 of 13,280 flops (92.8%) behind 405 inferred gates.
