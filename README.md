# rsm: MAC PHY-block reassembler

`rsm` reassembles MAC frames from the PHY blocks (PBs) of the four feeder ports
of a power-line access concentrator. Four AXI4-Stream lanes check each PB's
CRC-32 and stage it in SRAM, a tracker judges it against its station's
32-slot receive window and returns a 64-bit SACK record, a merge unit writes
verified bodies to the packet buffer over a 128-bit AXI4 master, and a release
unit reads every window in order, delineates the MAC frames, checks their ICV
and streams the MSDUs out on 128-bit AXI4-Stream. The block is hardened in
sky130 (sky130_fd_sc_hd, eight sky130_sram_macros) at 75 MHz.

![Placed rsm block](runs/figures/rsm_placed.png)

The picture shows the placed block of the run below: the four staging SRAMs
in the west half around the corridor, the station-record, descriptor and
context SRAMs in the east half.

## Targets and results

The figures come from commit 8d8b23d: the bench through the sign-off
command (`signoff run signoff/rsm.toml --only lock,design,bench`), synthesis
and placement through `make place`. Placement timing uses ideal clocks and
placement parasitics, so it is a trial figure and not sign-off. Every figure
that rests on the SRAMs' timing rests on their typical-only views and is an
estimate.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| clk_core setup at ss_100C_1v60, OCV | slack >= 0 | +0.06 ns WNS, 0 TNS (placed, ideal clocks) | `make place` |
| placed timing before the first full pass | WNS >= -0.67 ns | +0.06 ns | `make place` |
| clk_cfg setup | slack >= 0 | +3.13 ns (placed) | `make place` |
| hold at ff_n40C_1v95 | slack >= 0 | -0.004 ns (placed, before hold repair) | `make place` |
| insertion delay, skew | <= 3.5 ns, <= 0.6 ns | not measured: no clock tree yet | |
| scan | 8 chains within 5% | 8 chains of 1,783 to 1,784 flops (0.06%) | `make place` |
| clock gating | throughout | 92.8% of flops behind 414 inferred gates | `make synth` |
| outline | 1.6:1, 46% utilisation | 1.600, 45.98% at the floorplan (50.22% placed) | `make place` |
| pin edges, macro keep-outs, layers | as specified | pass | `make check-floorplan` |
| spare cells | >= 2% of instances, <= 60 um | 829 groups, 7,461 cells, 6.85% of instances; farthest site 54.0 um | `make check-floorplan` |
| routability | no global-route overflow | 21,360 units (met1 8,160, met2 5,699, met3 5,106, met4 2,395) | `make groute` |
| static IR drop | <= 2.5% per rail | not measured: no routed database yet | |
| SACK latency without contention | <= 6 cycles | 6 | bench, test=sack_latency |
| SACK latency, four last words on one edge | 12 cycles (specified bound) | 12 | bench, test=sack_latency |
| lane throughput | no stall at one word per cycle | 0 stall cycles | bench, test=workload |
| release throughput | >= 15.5 MSDU bytes per cycle | 15.56 | bench, test=workload |
| release keeps up over all stations | backlog drained within 1,040 cycles | 2,635 cycles (missed) | bench, test=stations |
| size | about 36,000 cells | 49,104 cells at STATIONS = 48 (36% over) | `make synth` |

## Status

Closed:
- Specification, interface manual, integration notes and review table (doc/).
- Python reference model with 44 tests, and Murphi models of the window
  protocol and the tracker pipeline (`make model`, outside CI; both pass).
- RTL of every unit at full size, STATIONS = 48.
- Self-checking top-level bench of twelve runs; 11 pass, including the
  workload (no lane stall, 15.56 MSDU bytes per cycle) and the SACK latency
  (6 cycles, 12 with four lanes on one edge).
- Constraints for both modes; synthesis with hierarchy and clock gating;
  floorplan, power grid, scan replacement and stitching, spare cells and
  placement with setup met at the slow corner; the floorplan check script,
  which also fails on a damaged copy.

Open:
- Routability: the global route leaves 21,360 units of overflow in the
  tracker cluster below the station-record SRAM, where the 1,536-bit landed
  vector meets the release scheduler (run record Global route: congestion at
  the corridor). The next step is a registered 32-bit landed row between the
  tracker and the release unit.
- Release over many stations: the stations run drains its backlog 2,635
  cycles after the last PB word against the bench's limit of 1,040. The
  workload's release burst meets its goal (15.56 MSDU bytes per cycle).
- The block is about 36% above the planned 36,000 cells (run record
  Synthesis: cell count and the size parameter).
- Clock tree, routing, GDS and the full sign-off run; RTL freeze; coverage and
  mutants (mutants start once every bench run passes); revision B.
- The locked size limit (cells = 72000) misstates the requirements' plan of
  about 36,000 cells; signoff/pending carries the row.

The design is not signed off. signoff/pending lists every open sign-off item
with its figure. The block is hardened as one level, so flat timing across a
hierarchy does not apply.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference-model tests, the bench through the sign-off command,
synthesis, placement, the early sign-off check on the placed database and
the floorplan check on the placed database and on a damaged copy, and ends
with a pass and fail count.

Other targets: `make synth`, `make floorplan`, `make place`, `make groute`,
`make check-floorplan`, `make unit` and `make model`. `make unit` runs the
unit benches of the ingress, merge, release, register and tracker units, which
all pass on a clean clone; `make model` runs the Murphi models and needs the
Debian package rumur. `build/` holds every result and may be a link to a cache
folder.

Tools: the `signoff` sign-off command, OpenROAD, Yosys with read_slang,
Verilator 5, KLayout, Python 3 with pytest, rumur for the Murphi models, and
the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under $PDK_ROOT.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| tests/ | model tests, unit benches, test inputs (cases/) |
| model/ | Python reference model, Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis and OpenROAD scripts by stage |
| scripts/ | CI, floorplan check and report scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface manual, integration notes, review table |
| runs/ | table of runs and run records |
