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

The picture shows the routed block of run r3: the four staging SRAMs in the
west half around the 600 um corridor, the station-record, descriptor and
context SRAMs in the east half, and the logic in the corridor and the bands
north and south of the SRAMs. Excerpts of its reports (worst path of each
mode, corner and check, the worst setup path, global-route congestion by
region, the IR drop, the project's own checks and the sign-off run's own
lines) are in runs/r3/, those of run r2 (the 500 um corridor) in runs/r2/,
and runs/figures/rsm_groute_congestion.png maps the overflow that is left
before detailed routing in run r3.

## Targets and results

Function figures come from commit c12f98b through `signoff run
signoff/rsm.toml --only lock,design,bench,coverage,mutants,goals`; the
whole sign-off runs of r2 and r3 repeated them. Synthesis, placement,
clock-tree, layout and sign-off figures come from run r3: `make signoff` on
a clean clone of commit 1aabe5f with an empty build folder, which built
every stage to GDS and the hand-off views, ran the whole sign-off run and
the project's own checks (make stopped at the failing clock report before
the layout check, which was run after it with `make layout-check` in the
same folder; `make own-checks` now runs every check). Run r2 was the same
on commit bc34c50, with the 500 um corridor. Every figure that rests on
the SRAMs' timing rests on their typical-only views and is an estimate.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| setup, func, every corner | slack >= 0 | -2.97 ns at ss_100C_1v60 in func (2,517 endpoints, 3,548 ns in all; run r2: -2.02 ns on 637), +3.24 ns at tt_025C_1v80, +4.33 ns at ff_n40C_1v95; shift met at every corner | run r3, sign-off slack |
| hold, func and shift, every corner | slack >= 0 | met: +0.013 ns at ff_n40C_1v95, +0.031 ns at tt_025C_1v80, +0.158 ns at ss_100C_1v60 | run r3, sign-off slack |
| insertion delay, clk_core and clk_cfg | <= 3.5 ns at every corner, SRAM pins included | clk_core 2.78 to 3.61 ns at ss_100C_1v60 (missed, 199 sinks; SRAM pins up to 3.44 ns), 1.55 to 2.05 ns at tt, 1.02 to 1.34 ns at ff; clk_cfg 2.67 to 3.30 ns at ss | run r3, own clock report |
| clock skew | <= 0.6 ns | clk_core 0.83 ns at ss (missed), 0.50 ns at tt, 0.32 ns at ff; clk_cfg 0.63 ns at ss (missed), 0.33 ns at tt (run r2: clk_core 1.17 ns at ss) | run r3, own clock report |
| clock pin slew | <= 150 ps at tt_025C_1v80 | none over 150 ps; worst 0.136 ns by the flow's own report | run r3, sign-off clocks |
| routing | met1 to met4, no violation | none after 14 of 16 passes (run r2: 43 shorts after 16) | run r3, sign-off routing |
| global-route overflow before detailed routing | none | 129 units (met1 9, met2 43, met3 50, met4 27), mostly in the corridor's east end and the channels (run r2, 500 um corridor: 909) | run r3 |
| antennas | none | 1,075 nets break the rule (missed; no repair runs, see Open) | run r3, sign-off antenna |
| DRC and LVS | clean | clean: the kit's DRC deck finds no marker (density not checked), LVS matches (SRAMs as the kit's black boxes; run r2: 1 marker, 2 shorts, 2 faults) | run r3, sign-off drc and lvs |
| static IR drop | <= 2.5% per rail, fed at the met5 strap ends | 0.88% on VPWR, 0.84% on VGND at 142 mW (estimate) | run r3, sign-off ir |
| scan | 8 chains within 5% | 8 chains of 1,783 to 1,784 flops (0.06%), 3 lockup latches, none after a synchroniser's first stage; shift simulation flushes every chain of the final netlist with 0 wrong bits | run r3 own checks |
| clock gating | throughout | 92.8% of flops behind 415 inferred gates | `make synth` |
| outline | 1.6:1, 46% utilisation | die 3057.16 x 1909.44 um (1.601), 45.99% with taps at the floorplan; corridor 609.9 um; decap in the free sites after global route, with a diode slot beside each logic cell | run r3 |
| spare cells | >= 2% of instances, <= 60 um | 826 groups, 12.29% of logic instances, farthest site 53.8 um | run r3 own layout check |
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
  lockup latches (no chain passes from a synchroniser's first stage into a
  latch), read registers beside their SRAMs, spare cells, a buffer on every
  port but the clock, a tie cell beside every constant load, placement, a
  clock tree built by script, global route with repair, decap with a free
  slot for a diode beside every logic cell, detailed routing, finishing,
  GDS streaming and hand-off views, all scripted stages of `make signoff`.
- On run r3's layout: detailed routing without a violation, DRC and LVS
  clean, hold met at every corner, port-register skew met, static IR drop
  under 0.9% (estimate), scan chains flushed without a wrong bit.
- An ECO stage (`make eco`) that repairs timing on the extracted routed
  block and routes the changed nets again, tried on run f5's routed block
  up to its route; outside `make signoff` (see Build and test).
- The project's own checks (flow/checks.mk): scan shift simulation, a
  four-state Icarus reset simulation with its own SRAM models, the clock
  insertion, skew and slew report, and the spare and chain check. Each is
  seen to fail on a damaged input (`make checks-bad`).

Open (figures of run r3 unless named):
- Timing: setup misses by 2.97 ns at ss_100C_1v60 in func mode on 2,517
  endpoints (run r2: 2.02 ns on 637), the worst from u_sack's read
  registers into the tracker's pipeline: with the corridor at 600 um the
  station-record SRAM stands 48 um further north, and its read register
  r_data[7] drives the tracker through 479 fF. Hold is met at
  every corner, and the shift mode meets setup everywhere. `make eco`
  repaired run f5's routed block to -0.001 ns on its own estimate, but its
  route was not run to its end (see Build and test).
- Routing: detailed routing is clean after 14 passes. The global route
  still leaves 129 units of overflow, mostly at the corridor's east end and
  in the channels (run r2 with the 500 um corridor: 909, and 43 shorts after
  detailed routing).
- Clock tree: after routing the tree misses at the slow corner only:
  clk_core 2.78 to 3.61 ns at ss_100C_1v60 (199 sinks over 3.5 ns) with
  0.83 ns of skew, and clk_cfg 0.63 ns, against 0.6 ns; tt and ff meet both
  limits (run r2: 1.17 ns at ss and 0.72 ns at tt).
- Antennas: 1,075 nets break the rule, and no repair runs. Decap now leaves
  a slot for a diode beside every logic cell, but the diodes' nets need a
  route: after detailed routing that is a second whole route, since the
  router rips up the whole block at every call, and at global route the
  repair's incremental reroute did not end in 40 minutes (run a1).
- Electrical: 2,059 pins over the slew limit and 248 over their capacitance
  limit at ss_100C_1v60 (worst the tracker's p3_reserve register, 4.4 ns);
  the ports and the constant SRAM inputs, run f5's worst, pass now.
- RTL against the final netlist: 8 registers of u_release.tt_limit are
  unmatched. Synthesis replaces bits 1 and 3 of u_release's turn_limit,
  which have no reset and are 1 in every value loaded, by the constant 1;
  [[retimed]] does not serve (signoff/pending, rsm:rtl).
- Record: runs/signoff.csv holds the figures of a whole sign-off run with
  --record on run r3's layout (the same verdict as r3's own run).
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
`make check-floorplan`, `make cts`, `make route`, `make eco`, `make final`,
`make views-handoff`, `make signoff` (every stage to GDS, then the sign-off
command and `make own-checks`), `make checks-bad`, `make unit` and
`make model`. `make unit` runs the unit benches of the ingress, merge,
release, register and tracker units; `make model` runs the Murphi models and
needs the Debian package rumur. `build/` holds every result and may be a link
to a cache folder. Each stage of the layout keeps a stamp of its inputs'
contents and is redone only when one of them changes. For bring-up,
RSM_ROUTE_ITERATIONS and RSM_ECO_ROUTE_ITERATIONS bound the detailed
route's passes (the flow's own bound is 16), and RSM_BUILD, RSM_NETLIST,
RSM_SDC and RSM_VIEWS point the OpenROAD scripts at other folders.

`make eco` repairs slew, setup and hold on the extracted routed block
(flow/eco_extract.tcl, flow/eco.tcl) and routes the changed nets again. It
is not part of `make signoff`: the detailed router rips up the whole block
at every call, so the ECO costs a whole detailed route, as would a
post-route antenna round (run record Global route passes, antennas and the
ECO after detailed routing).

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
