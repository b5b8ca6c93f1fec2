# rsm: MAC PHY-block reassembler

`rsm` reassembles MAC frames from the PHY blocks (PBs) of the four feeder ports
of a power-line access concentrator. Four AXI4-Stream lanes check each PB's
CRC-32 and stage it in SRAM, a tracker judges it against its station's
32-slot receive window and returns a 64-bit SACK record, a merge unit writes
verified bodies to the packet buffer over a 128-bit AXI4 master, and a release
unit reads every window in order, delineates the MAC frames, checks their ICV
and streams the MSDUs out on 128-bit AXI4-Stream. The block is hardened in
sky130 (sky130_fd_sc_hd, eight sky130_sram_macros) at 75 MHz.

![Routed rsm block](runs/figures/rsm_routed.png)

The picture shows the routed block of run f5: the four staging SRAMs in the
west half around the corridor, the station-record, descriptor and context
SRAMs in the east half, and the logic in the corridor and the bands north and
south of the SRAMs. Excerpts of its reports (worst path of each mode, corner
and check, the worst setup path, global-route congestion by region and the
IR drop) are in runs/f5/, and runs/figures/rsm_groute_congestion.png maps
the overflow that is left before detailed routing.

## Targets and results

Function figures come from commit c12f98b through `signoff run
signoff/rsm.toml --only lock,design,bench,coverage,mutants,goals`.
Synthesis, placement and clock-tree figures come from `make signoff` on a
clean clone of commit 48fba81 with an empty build folder (run r1 of the table
in runs/), whose placement repeated run p16 exactly. Layout and sign-off
figures come from run f5: r1's global route, taken at commit 90754d7 through
detailed routing bounded at 13 passes and one antenna round, finishing, GDS,
the whole sign-off run and the project's own checks. Every figure that rests
on the SRAMs' timing rests on their typical-only views and is an estimate.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| setup, func, every corner | slack >= 0 | -2.24 ns at ss_100C_1v60 in func (350 endpoints, 97 ns in all), +3.12 ns at tt_025C_1v80, +4.24 ns at ff_n40C_1v95; shift met at every corner (+17.15 ns at ss) | run f5, sign-off slack |
| hold, func and shift, every corner | slack >= 0 | -0.019 ns at ff_n40C_1v95 on 3 endpoints behind pb_rdata, in func and shift; +0.016 ns at tt, +0.050 ns at ss | run f5, sign-off slack |
| insertion delay, clk_core and clk_cfg | <= 3.5 ns at every corner, SRAM pins included | clk_core 2.65 to 3.76 ns at ss_100C_1v60 (missed; SRAM pins up to 3.63 ns), 1.46 to 2.17 ns at tt, 0.96 to 1.42 ns at ff; clk_cfg 2.67 to 3.32 ns at ss | run f5, own clock report |
| clock skew | <= 0.6 ns | clk_core 1.12 ns at ss and 0.72 ns at tt (missed), 0.46 ns at ff; clk_cfg 0.65 ns at ss (missed), 0.35 ns at tt | run f5, own clock report |
| clock pin slew | <= 150 ps at tt_025C_1v80 | none over 150 ps; worst 0.136 ns by the flow's own report | run f5, sign-off clocks |
| routing | met1 to met4, no violation | 468 violations of the router's checker after 13 passes, 123 of them shorts (missed) | run f5, sign-off routing |
| global-route overflow before detailed routing | none | 1,122 units (met1 241, met2 514, met3 253, met4 114), at the south-west corner of u_sack and the east edge beside u_desc1 | run r1 |
| antennas | none | 1,277 nets break the rule (missed) | run f5, sign-off antenna |
| DRC and LVS | clean | DRC: 81 markers of 7 rules (m1.2 36, m2.2 23, m3.2 8, m2.7 6, m1.7 3, m4.2 3, m3.1 2); LVS: 7 shorts, one of them VPWR to VGND, and 26 faults at u_sack's edge; all at the south-west corner of u_sack (missed) | run f5, sign-off drc and lvs |
| static IR drop | <= 2.5% per rail, fed at the met5 strap ends | 0.92% on VPWR, 0.83% on VGND at 141 mW (estimate) | run f5, sign-off ir |
| scan | 8 chains within 5% | 8 chains of 1,781 to 1,782 flops (0.06%), 2 lockup latches; shift simulation flushes every chain of the final netlist with 0 wrong bits | run r1, run f5 own checks |
| clock gating | throughout | 92.8% of flops behind 415 inferred gates | `make synth` |
| outline | 1.6:1, 46% utilisation | die 3057.16 x 1909.44 um (1.601), 45.99% with taps at the floorplan; decap cells fill every free site after routing | run r1, run f5 |
| spare cells | >= 2% of instances, <= 60 um | 815 groups, 12.31% of logic instances, farthest site 55.1 um | run f5 own layout check |
| SACK latency without contention | <= 6 cycles | 6 | bench, test=sack_latency |
| SACK latency, four last words on one edge | 12 cycles (specified bound) | 12 | bench, test=sack_latency |
| lane throughput | no stall at one word per cycle | 0 stall cycles | bench, test=workload |
| release throughput | >= 15.5 MSDU bytes per cycle | 15.56 | bench, test=workload |
| release over all stations | drain within an ideal release + 68 cycles | 2,635 against 1,950 (missed by 685) | bench, test=stations |
| mutants | 85% of all, 70% of control | 100% of all (30), 95% of control (19 of 20) | sign-off mutants |
| coverage | 90% of lines and branches | 99.07% of lines, 98.62% of branches | sign-off coverage |
| size | about 36,000 cells | 45,273 cells at STATIONS = 48 (26% over) | `make synth` |

## Status

RTL freeze is declared at commit fa221b9, the last commit that changed rtl/.
Every later change is to the bench, constraints, flow and records; an RTL
change from here on needs a reason from a report, a review or a failing test,
recorded in its commit. Coverage is in CI from commit 1de830d.

Closed:
- Specification, interface manual, integration notes and review table (doc/).
- Python reference model with 44 tests, and Murphi models of the window
  protocol and the tracker pipeline (`make model`, outside CI; both pass).
- RTL of every unit at full size, STATIONS = 48, frozen. The tracker's landed
  bitmaps are read through one shared row port (review finding R3-1).
- Self-checking top-level bench of twelve runs, all passing, with coverage
  and mutants in CI. Control-logic mutants: 19 of 20 caught.
- Constraints for both modes; synthesis with hierarchy and clock gating;
  floorplan, power grid, scan replacement and stitching by location with
  lockup latches, read registers beside their SRAMs, spare cells, placement,
  a clock tree built by script, global route with repair, detailed routing,
  antenna repair, finishing, GDS streaming and hand-off views, all scripted
  stages of `make signoff`.
- The project's own checks (flow/checks.mk): scan shift simulation, a
  four-state Icarus reset simulation with its own SRAM models, the clock
  insertion, skew and slew report, and the spare and chain check. Each is
  seen to fail on a damaged input (`make checks-bad`).

Open:
- Timing: setup misses by 2.24 ns at ss_100C_1v60 in func mode on 350
  endpoints, mostly between the release scheduler, the tracker's row port
  and the tracker's pipeline, and hold by 0.019 ns on three registers behind
  pb_rdata at ff_n40C_1v95. The shift mode meets setup and hold everywhere.
- Routing: the global route leaves 1,122 units of overflow at the south-west
  corner of u_sack and on the east edge beside u_desc1 (run records
  Global route: the row port and the tracker cluster, and Placement: the slew
  limit, the density and the station-record SRAM). Detailed routing, bounded
  at 13 passes in run f5, left 468 violations there, 123 of them shorts.
- Clock tree: after routing the tree's skew at ss_100C_1v60 grows past the
  limits (clk_core 2.65 to 3.76 ns with 1.12 ns of skew at ss_100C_1v60, against 2.82 to 3.27 ns and 0.45 ns on the placement estimate), and three port registers lie 0.515 ns from the mean
  clock arrival against 0.5 ns.
- Antennas: 1,277 nets break the rule. The repair after detailed routing
  could not legalise its diodes among the decap cells, which fill every free
  site, so the decap must leave room for them.
- Electrical: the descriptor SRAMs' tie-driven data bits reach 5.5 ns of
  slew, 261 pins are over their capacitance limit and 553 ports meet logic
  without a buffer.
- Crossings: a scan chain passes from the clk_cfg reset synchroniser's first
  stage into a lockup latch; the lockup latches were not yet listed under
  [[allow]] in run f5 (the entry is added since).
- `make signoff` on a clean clone has not yet run to its end (signoff/pending,
  make_signoff): its first run stopped in the antenna repair at global route,
  and run f5 completed the rest from its global route with bounded routing.
- DRC and LVS: the kit's deck finds 81 markers and LVS 7 shorts and 26
  faults at the edge of u_sack, all where detailed routing left its
  violations.
- RTL against the final netlist: 8 registers of u_release.tt_limit are
  unmatched, while equiv proves the final netlist equal to the synthesised
  one; the cause is not yet found.
- Release over many stations: the stations run drains 685 cycles later than
  an ideal release of the same landings plus the pipeline. The packet-buffer
  read port is 99% busy, and reading PB padding and re-reading header beats
  cost most of the gap (review finding L-3, signoff/pending).
- Control-logic mutant 109 (the release's stalled mark set from the first
  settling cycle instead of the one before) survives and is argued
  equivalent, not proved: the mark then rises one cycle later only for the
  station whose turn is settling, and in that cycle the tracker's aging
  already sees the station as busy, which blocks the only decision that reads
  the mark. A check of the mutant applied to every station beside the
  design's logic found the two marks apart in 1,407 cycles over all twelve
  runs, every time on the busy station only. The case that catches mutant
  110 names station 37, where this draw of mutants put it; another draw
  (`--seed`) can put that mutant on a station the case does not cover.
- The block is about 26% above the planned 36,000 cells (run record
  Synthesis: cell count and the size parameter).
- The locked size limit (cells = 72000) misstates the requirements' plan of
  about 36,000 cells; signoff/pending carries the row.
- Revision B.

The design is not signed off. signoff/pending lists every open sign-off item
with its figure. The block is hardened as one level, so flat timing across a
hierarchy does not apply.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the bench, coverage, mutants and goals
through the sign-off command, synthesis, placement, the early sign-off check on the placed
database and the floorplan check on the placed database and on a damaged
copy, and ends with a pass and fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`,
`make check-floorplan`, `make cts`, `make route`, `make final`,
`make views-handoff`, `make signoff` (every stage to GDS, then the sign-off
command and `make own-checks`), `make checks-bad`, `make unit` and
`make model`. `make unit` runs the unit benches of the ingress, merge,
release, register and tracker units; `make model` runs the Murphi models and
needs the Debian package rumur. `build/` holds every result and may be a link
to a cache folder. Each stage of the layout keeps a stamp of its inputs'
contents and is redone only when one of them changes. For bring-up,
RSM_ROUTE_ITERATIONS bounds the detailed route's passes (the flow's own
bound is 49), and RSM_BUILD, RSM_NETLIST, RSM_SDC and RSM_VIEWS point the
OpenROAD scripts at other folders.

Tools: the `signoff` sign-off command, OpenROAD, Yosys with read_slang,
Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, rumur for the
Murphi models, and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under $PDK_ROOT.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| tests/ | model tests, unit benches, scan and reset simulations, SRAM models, test inputs (cases/) |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis and OpenROAD scripts by stage, the project's check targets |
| scripts/ | CI, floorplan, scan, clock and report scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface manual, integration notes, review table |
| runs/ | table of runs and run records |
