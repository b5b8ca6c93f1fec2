.. ============================================================================
.. design_review.rst  Review findings, fixes and covering tests
.. ============================================================================

================================
rsm Reassembler: Design Review
================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. The first review gave the findings DR-1 to DR-12,
a second review of the plan the findings R2-1 to R2-6. Every finding showed a
real fault of the plan, and the fix is now part of the specification. R2-5 is
still open, because the block does not yet meet its rate over many stations.
The findings L-1 and L-2 were made later, when the window message model was
run against the built aging rule. L-3 came from the stations run of the block
testbench, L-4 from its cycle accounting, and R3-1 from the first global routes, which changed the interface
between the tracker and the release unit. The findings are listed below with the test
or run that covers each.

Block testbench runs are named by their plusargs. Reference model tests are
the functions of the model test suite. The Murphi models are the window
message model (``window.m``) and the tracker pipeline cycle model
(``tracker_pipeline.m``). Unit testbench cases are named as in their benches.
A run record is cited by its title.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A verdict writes its station record back on the port that a request
       three cycles behind uses to read, so one of them is lost. A verdict
       also needed three of the four words of a station, with two ports.
     - High
     - Two words a station, port 1 reads and port 0 writes, landed bitmaps in
       flops, and a request for a station with a pending write-back takes the
       forwarded record instead of reading.
     - ``tracker_pipeline.m``. ``test=window_cases`` (four lanes, an
       advance and an aging request on one station in consecutive cycles).
       Tracker unit testbench cases ``test_same_station`` and
       ``test_distance``. Model test
       ``test_dr1_four_lanes_advance_and_aging_on_one_station_are_serialised``.
   * - DR-2
     - A frame ends in PB 202 followed by padding, and the release waited for
       PB 203, which never comes. A frame ending exactly at the end of PB 202
       waited for a lost PB 203.
     - High
     - A frame's end comes from its own length header, and it is streamed once
       every PB through the one holding its last byte has landed.
     - ``test=window_cases``. Model tests ``test_dr2_frame_followed_by_padding_needs_no_later_pb``
       and ``test_dr2_frame_ending_on_pb_boundary_with_next_pb_lost``.
   * - DR-3
     - One tracker round trip of about 10 cycles per 1,500-byte MSDU limits
       release to 1,500 / (94 + 10) = 14.4 bytes per cycle.
     - High
     - A read pointer ahead of the head, reads back to back, head advances
       beside the stream and landed bits read from flops.
     - ``test=workload``, figure ``release_bytes_per_cycle`` of at least 15.5
       (15.57 with a 64-station top). Release unit testbench tests 1 and 4
       (15.938 and 15.536 bytes per cycle).
   * - DR-4
     - After idle, PB 100 fails its CRC and PB 101 opens the window, so the
       repeated PB 100 is taken as a duplicate and lost. After a discard, a
       late copy of the hole reopened the window below PBs already
       acknowledged.
     - High
     - A window opens only at a PB with the oldest-pending flag, other PBs of
       an inactive station get NO_WINDOW. A discard moves the head past the
       highest accepted SSN and keeps the station active.
     - ``window.m``. ``test=errors`` and ``test=aging``. Tracker unit
       testbench cases DR-4 and DR-4b. Model tests
       ``test_dr4_crc_error_on_first_pb_after_reset`` and
       ``test_dr4_late_hole_after_discard_is_duplicate``.
   * - DR-5
     - A clk_cfg divided inside the block restarts with its own reset and,
       after ``rst_core_n`` alone, rises on the other clk_core edges, so an
       AXI4-Lite write is lost while the SDC still passes.
     - High
     - ``clk_cfg_phase`` comes from the chip's divider and the block's clock
       gate follows it in every cycle.
     - ``test=registers`` (phase starting on either clk_core edge) and
       ``test=reset_core`` (``rst_core_n`` alone during AXI4-Lite traffic).
       Register unit testbench runs ``csr_phase0`` and ``csr_phase1``.
   * - DR-6
     - A station idle since T0 sends a complete frame just before
       T0 + limit while the release side is busy, and aging discards it
       because the stamp counts from the last head move.
     - Medium
     - The stamp restarts when a PB is accepted into an empty window, a
       window whose head PB has landed is not discarded while its next frame
       can complete, and an empty window's timeout only makes the station
       inactive.
     - ``test=aging``. Tracker unit testbench case DR-6. Model tests
       ``test_dr6_burst_just_before_limit_restarts_the_stamp``,
       ``test_dr6_stamp_restarts_when_an_empty_window_accepts`` and
       ``test_empty_window_timeout_only_closes_the_window``.
   * - DR-7
     - ``rst_cfg_n`` pulses between bursts 4 and 5 of a PB, PB_BASE returns to
       its reset value and bursts 5 to 8 land outside the reassembly area.
     - Medium
     - Configuration, status and counters are clk_core registers reset only
       by ``rst_core_n``. ``rst_cfg_n`` clears only the AXI4-Lite channel.
     - ``test=reset_cfg`` (minimum-length pulse in every cycle of a PB's eight
       bursts). Register unit testbench (``rst_cfg_n`` alone in each cycle of
       a transfer). Model test
       ``test_dr7_cfg_reset_keeps_configuration_and_counters``.
   * - DR-8
     - On an 80 um spare grid, grid points that fall on a macro are lost, so a
       site beside ``u_stg0`` is 67 um from a group and a channel that no grid
       column crosses is hundreds of um from one.
     - Medium
     - Groups on a 75 um grid by query, plus rows along macro edges and down
       channels, until no site is farther than 60 um.
     - ``scripts/check_floorplan.py``, which reports the largest
       site-to-group distance and fails above 60 um. The placement run has
       829 groups and 54.0 um.
   * - DR-9
     - Each SRAM has met3 control pins on its left and right faces, and a
       macro flush with or 14 um from a core edge leaves them no room.
     - Medium
     - No SRAM closer than 40 um to a core edge, and read addresses
       registered beside the macro and routed round it.
     - ``scripts/check_floorplan.py`` (macro edges and keep-outs). The
       global-route overflow is not yet measured, as the run record
       "Placement: tracker logic depth" notes.
   * - DR-10
     - A 60 um gap between the staging pairs holds 22 rows and about 190
       tracks, against 0.11 mm2 of burst-buffer flops and about 190 wires.
     - Medium
     - A corridor of at least 250 um (500 um nominal since the first global
       route), 60 um channels and soft blockages over every channel.
     - ``scripts/check_floorplan.py`` (corridor of at least 250 um, 506.4 um
       built) and the run record "Global route: congestion at the corridor":
       the corridor and channels now route, but the tracker cluster beside
       the central gap still overflows (21,360 units), so this stays open.
   * - DR-11
     - Sinks about 3.2 mm from a north root, with a clkbuf_8 trunk, one gate
       level and a leaf level, give 3.3 to 3.6 ns, over the 3.5 ns cap with
       the late derate.
     - Medium
     - A scripted clkbuf_16 trunk about every 0.8 to 1 mm on met3 and met4
       with a double-width rule and gates at the trunk taps, aiming at 3.0 ns.
     - The sign-off clock check of insertion and skew at every corner, after
       clock tree synthesis and after routing. Not yet run, because no clock
       tree has been built.
   * - DR-12
     - Four last words on one edge share the one SACK port, so the fourth
       record cannot leave within the 6 cycles claimed without condition.
     - Medium
     - Contention is defined, 6 cycles hold without it, and the contended
       bound is specified (now 12 edges, see R2-6).
     - ``test=sack_latency`` (figure ``sack_latency_cycles`` of at most 6, and
       four lanes ending on one edge held to 12). Tracker unit testbench
       cases ``test_latency`` and ``test_contention`` (6, 12 and 13 edges).
       Model test ``test_dr12_and_second_review_case_6_sack_bounds``.
   * - R2-1
     - A frame starts in landed head PB 10 and its PB 11 is lost for good,
       while PBs 12 to 41 land. The frame never completes, aging never
       discards a window with a landed head, and every later PB is AHEAD. A
       frame longer than the 16 KiB window hangs the station the same way.
     - High
     - Aging also discards a window whose head has landed when the release
       side has found the next frame incomplete and the window has a hole
       (see L-1). A frame that cannot end within the window is a release
       framing error (see L-2).
     - ``window.m`` (liveness). ``test=aging`` and ``test=window_cases``.
       Tracker unit testbench case 4.1. Release unit testbench tests 3 and 6
       (lost PB with discard). Model tests
       ``test_r2_1_landed_head_with_lost_pb_is_discarded`` and
       ``test_r2_1_frame_longer_than_window_is_a_framing_error``.
   * - R2-2
     - Two slots share each descriptor word. The release side reads slot 4's
       entry while the tracker writes slot 5's half of the same word, and the
       macro's read data is then undefined, although the behavioural model
       returns the right value.
     - High
     - The tracker announces each descriptor write a cycle ahead and the
       release side holds a read of that word for one cycle. The SRAM
       wrapper asserts that no read and write of one address meet.
     - Wrapper assertion ``a_no_collision`` in every bench run, exercised by
       ``test=workload`` and ``test=random``. A forced collision in the SRAM
       wrapper testbench fires it. Model test
       ``test_r2_2_descriptor_halves_share_one_word``.
   * - R2-3
     - ``rst_core_n`` alone after two of four W beats, with a read
       outstanding: the packet buffer completes the old burst with the next
       one's beats and old B and R responses are taken as new ones.
     - High
     - ``rst_core_n`` is asserted only together with the reset of the packet
       buffer's port and the MSDU receiver. No reset length can repair a cut
       burst.
     - ``test=reset_core`` with bursts outstanding, the bench's packet buffer
       reset with the block. Model test
       ``test_r2_3_core_reset_drops_bursts_in_flight``.
   * - R2-4
     - A station's window reopens at PB 102 inside a frame whose first PBs
       were lost, and the release side reads payload bytes 0 and 1 as a
       length, swallowing about 29 PBs of good frames. A core reset between
       two PBs of a frame does the same.
     - High
     - Every window opening and the cleared state of ``u_ctx`` put the
       station into resynchronisation, which starts at the first frame
       boundary given by the descriptors.
     - ``test=window_cases`` and ``test=reset_core``. Model tests
       ``test_r2_4_reopened_window_starts_at_first_boundary`` and
       ``test_r2_4_core_reset_between_pbs_of_one_frame``.
   * - R2-5
     - With every station loaded a turn drains one window of 1,024 beats
       while 1,040 cycles of input arrive, so at most 16 cycles may be lost
       per station change. A full read latency at each change, and re-reading
       an incomplete frame's landed PBs, exceed that.
     - High
     - The next station's reads start while the current one drains. A
       pending frame's length is kept in ``u_ctx`` and it is re-read only from
       the beat that holds its start. A station alone streams in a sliding
       turn. The rate is measured with every station receiving. This finding
       is open.
     - Open. ``test=stations`` misses its drain limit with 13.19 bytes per
       cycle and a drain of 3,498 cycles against 1,040 (64-station top).
       ``test=workload`` passes with 15.57. Release unit testbench test 2
       (48 stations at four-lane input, no window-full rejection).
   * - R2-6
     - Four verdicts on one edge each read two words on the one read port,
       so their records are valid from edges 5, 7, 9 and 11 and the last is
       taken at edge 12, not 9. A request that has just started adds one
       more edge.
     - Medium
     - No second storage. The contended bound is specified as 12 edges for
       four verdicts on one edge and 13 edges for any verdict.
     - ``tracker_pipeline.m``. ``test=sack_latency``. Tracker unit
       testbench cases ``test_latency`` and ``test_contention``. Model test
       ``test_dr12_and_second_review_case_6_sack_bounds``.
   * - L-1
     - PB 1 lands and the release turn ends with PB 2 accepted but not
       landed, so the station is marked stalled. PB 2 then lands, no new turn
       starts, and aging drops the window although its frame is complete.
     - High
     - A window whose head has landed is discarded only when the station is
       stalled and the window has a hole.
     - ``window.m``, whose check of a complete frame fails with the old rule
       after 149,763 states. ``test=aging``. Tracker unit testbench cases 4.7
       and 4.7 wrap. Model test
       ``test_dr6_stale_stall_mark_does_not_discard_a_complete_window``.
   * - L-2
     - A stalled frame ends in slot head + 31 and its last PB is lost. Every
       later PB is AHEAD and can never make a hole, so with the hole rule of
       L-1 the station hangs. The case needs an MSDU of at least 15,357 bytes.
     - Medium
     - A frame must end by slot head + 30, and a longer one is a release
       framing error. The release unit checks a window room of 15,866 bytes
       from the start of the head PB.
     - The reference model applies the same rule. ``test=aging`` and model
       test ``test_r2_1_frame_longer_than_window_is_a_framing_error`` cover a
       length beyond the window. No directed case yet ends a frame exactly in
       slot head + 31, and ``window.m`` does not model the case.
   * - L-3
     - In ``test=stations`` (48 stations, 560 PBs, 351 frames) the last PB
       word is accepted at cycle 18,367. A release that sends one beat per
       cycle, streams each frame only once its last PB has landed and keeps
       the order of each station still ends at cycle 20,249, 1,882 cycles
       later, because frames complete in bursts as the lanes finish their
       stations. The drain limit of 1,040 cycles (one window of input) in
       R2-5 is out of reach for any release that follows the specification.
     - Medium
     - The testbench computes that ideal end from the landings it observes
       and holds the last MSDU beat to it plus 68 cycles, one scanner sweep
       of 48 cycles and 20 cycles from a landing to the first beat. The
       release drains in 2,635 cycles against 1,882 + 68 = 1,950, so the rate
       over many stations stays open under R2-5.
     - ``test=stations``, figures ``stations_drain_cycles`` and
       ``stations_drain_bound_cycles``.
   * - L-4
     - While the release is behind, the scheduler's two-entry candidate
       queue is nearly always full and a ready station that the scan finds
       then is dropped until a later sweep. In ``test=stations`` frame 3 of
       station 8 was complete at cycle 12,404 and its turn started at
       20,839. No data is lost, since a window whose head has landed is
       never discarded, but a frame's latency has no bound under this load.
     - Medium
     - Open. A ready bit per station, picked in rotation, would bound the
       wait. It is not made after RTL freeze.
     - ``make drain``, run record Release drain of the stations run.
   * - R3-1
     - Global routing of the placed block left 21,360 units of overflow in
       one cluster below ``u_sack``. The tracker's 1,536 landed-bit flops
       fed two 48:1 row selects of 32 bits, the tracker's own and the
       release scanner's, and the whole vector crossed between the units,
       which needed about twice the routing tracks that the cluster's area
       offers.
     - High
     - One registered row port in the tracker serves its aging requests and
       the release scanner and probes. A probe is never refused, and a
       scanner request that meets an aging request is repeated. The vector
       is gone from the top level (49,104 to 45,273 cells), and the overflow
       fell to 1,673 units with the same floorplan.
     - Tracker unit testbench (random row requester, moved aging reads) and
       release unit testbench (port taken in 25% of cycles). Every block
       testbench run. Run record Global route: congestion at the corridor.
