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

The picture shows the routed block of run s1: the four staging SRAMs in the
west half around the 600 um corridor, the station-record, descriptor and
context SRAMs in the east half, and the logic in the corridor and the bands
north and south of the SRAMs. Excerpts of its reports (worst path of each
mode, corner and check, the worst setup path, global-route congestion by
region, the IR drop, the project's own checks and the sign-off run's own
lines) are in runs/s1/, those of runs r2 and r3 in runs/r2/ and runs/r3/,
and runs/figures/rsm_groute_congestion.png maps the overflow that run s1
left before detailed routing.

## Targets and results

Function figures come from the whole sign-off run of run s1, which
repeated those of `signoff run signoff/rsm.toml --only
lock,design,bench,coverage,mutants` on commit 997798c. Synthesis,
placement, clock-tree, layout and sign-off figures come from run s1: the
flow of commit 93735b7 run stage by stage with make in the cache build
folder from synthesis on, which built every stage to GDS, the ECO
included, and the hand-off views, ran the whole sign-off run and the
project's own checks. Its first ECO (run e2, commit 2096de5) stopped in
its route, and make signoff was started again on commit 93735b7, which
changed only the ECO, so every stage before it is unchanged. Run r3 was
make signoff on a clean clone of commit 1aabe5f. Every figure that rests on
the SRAMs' timing rests on their typical-only views and is an estimate.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| setup, func, every corner | slack >= 0 | -0.254 ns at ss_100C_1v60 in func (15 endpoints, 0.97 ns in all; run r3: -2.97 ns on 2,517), +3.22 ns at tt_025C_1v80, +4.33 ns at ff_n40C_1v95; shift met at every corner | run s1, sign-off slack |
| hold, func and shift, every corner | slack >= 0 | -0.035 ns at ff_n40C_1v95 (12 endpoints) and -0.021 ns at tt_025C_1v80 (2), from pb_rdata into the release parser's read register, in both modes; met at ss_100C_1v60 (run r3: met) | run s1, sign-off slack |
| insertion delay, clk_core and clk_cfg | <= 3.5 ns at every corner, SRAM pins included | clk_core 2.82 to 3.55 ns at ss_100C_1v60 (missed, 23 sinks; SRAM pins up to 3.47 ns), 1.57 to 2.00 ns at tt, 1.04 to 1.32 ns at ff; clk_cfg 2.85 to 3.28 ns at ss (run r3: clk_core up to 3.61 ns, 199 sinks over) | run s1, own clock report |
| clock skew | <= 0.6 ns | clk_core 0.73 ns at ss (missed), 0.43 ns at tt, 0.28 ns at ff; clk_cfg 0.43 ns at ss, 0.21 ns at tt (run r3: 0.83 and 0.63 ns at ss) | run s1, own clock report |
| clock pin slew | <= 150 ps at tt_025C_1v80 | none over 150 ps | run s1, sign-off clocks |
| routing | met1 to met4, no violation | 49 violations after the ECO's route of 16 passes (41 shorts, 8 spacing), nearly all at u_sack's south-west corner and bottom face (first route of s1: 29; run r3: none) | run s1, sign-off routing |
| global-route overflow before detailed routing | none | 623 units after the last of three routes, in the tracker's cluster below u_sack's south-west corner and at the SRAM top faces (run r3: 129; run s2 with the route changes not yet taken: 120) | run s1 |
| antennas | none | 238 nets after 6,556 diodes on the 922 nets of the first route (run r3, no repair: 1,075) | run s1, sign-off antenna |
| DRC and LVS | clean | the kit's DRC deck finds 34 spacing markers (11 m1.2, 23 m2.2) at u_sack's bottom face (density not checked); LVS finds 5 shorts and 155 faults at u_sack's edge, where the routing violations lie (run r3: clean) | run s1, sign-off drc and lvs |
| static IR drop | <= 2.5% per rail, fed at the met5 strap ends | 0.88% on VPWR, 0.84% on VGND at 143 mW (estimate) | run s1, sign-off ir |
| scan | 8 chains within 5% | 8 chains of 1,780 to 1,781 flops (0.06%), 2 lockup latches, none after a synchroniser's first stage; shift simulation flushes every chain of the final netlist with 0 wrong bits | run s1 own checks |
| clock gating | throughout | 92.8% of flops behind 415 inferred gates | `make synth` |
| outline | 1.6:1, 46% utilisation | die 3057.16 x 1909.44 um (1.601, 5,837,464 um2, the die of RTL freeze as fixed numbers), 46.01% with taps at the floorplan; corridor 609.9 um; decap in the free sites after global route, with a diode slot beside each logic cell | run s1 |
| spare cells | >= 2% of instances, <= 60 um | 826 groups, 11.99% of logic instances, farthest site 53.8 um | run s1 own layout check |
| SACK latency without contention | <= 6 cycles | 6 | bench, test=sack_latency |
| SACK latency, four last words on one edge | 12 cycles (specified bound) | 12 | bench, test=sack_latency |
| lane throughput | no stall at one word per cycle | 0 stall cycles | bench, test=workload |
| release throughput | >= 15.5 MSDU bytes per cycle | 15.56 | bench, test=workload |
| release over all stations | drain within an ideal release + 68 cycles | 2,635 against 1,950 (missed by 685); the backlog at four full lanes over 48 stations is bounded (tests/backlog) | bench, test=stations and test=backlog |
| mutants | 85% of all, 70% of control | 100% of all (30), 95% of control (19 of 20) | sign-off mutants |
| coverage | 90% of lines and branches | 99.08% of lines, 98.62% of branches | sign-off coverage |
| size | about 36,000 cells | 45,252 cells at STATIONS = 48 (26% over; the specification's estimate is about 45,000, and sign-off's ceiling of 72,000 is a bound) | `make synth` |

## Status

RTL freeze is declared at commit fa221b9. The one RTL change since then,
commit 71d4d63, makes the release unit's limit registers hold bits 15:4 with
the constant low nibble written as a constant, for the rtl check, which now
passes on the design. Coverage is in CI from commit 1de830d.

Closed:
- Specification, interface manual, integration notes and review table (doc/).
  The specification states the fixed outline, the size estimate and ceiling,
  the long-net length of every repair and a stage-by-stage insertion budget.
- Python reference model with 44 tests, and Murphi models of the window
  protocol and the tracker pipeline (`make model`, outside CI; both pass).
- RTL of every unit at full size, STATIONS = 48. The rtl check matches the
  final netlist of run s1 to the RTL (runs f5 to r3 had eight unmatched
  registers of u_release.tt_limit).
- Self-checking top-level bench of twelve runs, all passing, with coverage
  and mutants in CI. Control-logic mutants: 19 of 20 caught; the case that
  catches mutant 110 now catches that mutation on any of the 48 stations.
- The release backlog at four full lanes over 48 stations is bounded (90 to
  119 unreleased PBs over 1.5 million cycles, `make backlog`).
- Constraints for both modes; synthesis with hierarchy and clock gating;
  a fixed floorplan (die and SRAM places of RTL freeze), power grid, scan
  replacement and stitching by location with lockup latches, read registers
  beside their SRAMs, spare cells, a buffer on every port but the clock, a
  tie cell beside every constant load, placement, a clock tree built by
  script, global route with repair, decap with a free slot for a diode
  beside every logic cell, detailed routing, an ECO with antenna diodes and
  timing repair on the extracted routed block, finishing, GDS streaming and
  hand-off views, all scripted stages of `make signoff`.
- Parasitic estimates at each corner's extraction values: the estimate of a
  global route now reads within 0.03 ns of its extraction (run record
  Parasitic estimates against extraction), and every repair splits nets
  over 1,000 um. On run s1's layout setup misses by 0.254 ns on 15
  endpoints where r3 missed by 2.97 ns on 2,517, and 2 pins break the slew
  limit where r3 had 2,059.
- The project's own checks (flow/checks.mk): scan shift simulation, a
  four-state Icarus reset simulation with its own SRAM models, the clock
  insertion, skew and slew report, and the spare and chain check. Each is
  seen to fail on a damaged input (`make checks-bad`).

Open (figures of run s1 unless named):
- Timing: setup misses by 0.254 ns at ss_100C_1v60 in func on 15
  endpoints, all from the release scheduler's scan register into the
  tracker's p3 registers, with 0.31 ns of clock skew against the path; hold
  misses by 0.035 ns at ff_n40C_1v95 on 12 endpoints from pb_rdata into the
  release parser's read register, after the ECO's hold margin of 0.02 ns.
- Routing: 49 violations after the ECO's route, nearly all at u_sack's
  south-west corner and bottom face, where LVS finds its shorts and faults
  and the DRC deck its 34 spacing markers. The global route leaves 623 units of overflow there and at
  the SRAM top faces; met3 and met4 without reduction and the SRAM access
  points cleared before each route left 120 on the same tree (run s2) but
  have not been through a detailed route (run record Global route:
  overflow at the SRAM faces).
- Antennas: 238 nets after the ECO's 6,556 diodes; the whole route after
  the diodes made new long low-metal runs, and a second round costs
  another whole route.
- Electrical: one buffer in the tracker (load_slew5879) drives 147 fF at
  2.71 ns of slew at ss_100C_1v60.
- Clock tree: clk_core reaches 2.82 to 3.55 ns at ss_100C_1v60 (23 sinks over 3.5 ns, the latest spare flops in the corridor's east) with 0.73 ns of skew, against 0.6 ns; clk_cfg has 0.43 ns, and tt and ff meet both limits (run r3: 0.83 ns at ss). The tree by structure of the run record Clock
  tree: skew after routing has not been routed to its end (run s3 was
  stopped after ten passes).
- Record: runs/signoff.csv holds run r3's figures; no sign-off run with
  --record was made on s1's layout, so the record check fails.
- Release over many stations: the stations run drains 685 cycles later than
  an ideal release of the same landings plus the pipeline, with the
  packet-buffer read port 99% busy. The backlog is bounded, so no PB is
  lost, but the drain goal stays open (signoff/pending).
- Control-logic mutant 109 (the release's stalled mark set from the first
  settling cycle instead of the one before) survives and is argued
  equivalent, not proved: the proof of tests/equiv/mutant109 did not end in
  33 minutes of CPU, and a bounded search found no difference in 100
  cycles, which is not a proof.
- The block is about 26% above the planned 36,000 cells (run record
  Synthesis: cell count and the size parameter).
- Revision B.

The design is not signed off. signoff/pending lists every open sign-off item
with its figure. The block is hardened as one level, so flat timing across a
hierarchy does not apply.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the bench, coverage and mutants through
the sign-off command, synthesis, placement, the early sign-off check on the
placed database and the floorplan check on the placed database and on a
damaged copy, and ends with a pass and fail count. The goals, which include
the die area, are judged by the whole sign-off run.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`,
`make check-floorplan`, `make cts`, `make global-route`, `make route`,
`make eco`, `make final`, `make views-handoff`, `make signoff` (every stage
to GDS, the ECO included, then the sign-off command and `make own-checks`),
`make checks-bad`, `make unit`, `make backlog` and `make model`.
`make backlog` runs the bench's backlog test, four full lanes over 48
stations for about 630,000 cycles, and fails when the release backlog
grows (run record Release backlog at full load over 48 stations).
tests/equiv/mutant109/run.sh is the equivalence setup for control-logic
mutant 109; it exits 0 only on a finished proof. `make unit` runs the unit benches of the ingress, merge,
release, register and tracker units; `make model` runs the Murphi models and
needs the Debian package rumur. `build/` holds every result and may be a link
to a cache folder. Each stage of the layout keeps a stamp of its inputs'
contents and is redone only when one of them changes. For bring-up,
RSM_ROUTE_ITERATIONS and RSM_ECO_ROUTE_ITERATIONS bound the detailed
route's passes (the flow's own bound is 16), and RSM_BUILD, RSM_NETLIST,
RSM_SDC and RSM_VIEWS point the OpenROAD scripts at other folders.

`make eco` inserts antenna diodes on the routed wires and repairs slew,
setup and hold on the extracted routed block (flow/eco_extract.tcl,
flow/eco.tcl), then routes the block again. It is a stage of
`make signoff`, and finishing reads its database. The detailed router rips
up the whole block at every call, so the ECO costs a second whole detailed
route, about 50 minutes (run record Global route passes, antennas and the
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
| tests/ | model tests, unit benches, scan and reset simulations, the backlog run, the mutant 109 equivalence setup, SRAM models, test inputs (cases/) |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis and OpenROAD scripts by stage, the project's check targets |
| scripts/ | CI, floorplan, scan, clock and report scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface manual, integration notes, review table |
| runs/ | table of runs and run records |
