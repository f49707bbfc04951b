# Sundress-RRE

Sundress-RRE is the iWARP RDMA read request and response engine of one port of
a 400 GbE SmartNIC. It checks the MPA CRC32c of the TCP offload engine's receive
stream, answers inbound RDMA Read Requests by reading host memory and sending
Read Responses, matches inbound Read Responses to the block's own outstanding
reads before handing their data to the placement engine, and keeps the IRD, ORD
and fence state of 1,024 queue pairs. It also carries the placement engine's
576-bit write bus from the north edge to the south edge through two register
stages. The block is one flat level, `sundress_rre`, on ASAP7 at 843.75 MHz,
with 11 SRAMs. The chip carries two. Because the block is flat, its timing is
the flat timing.

![Routed sundress_rre](doc/images/layout.png)

The picture is the routed GDS of run `route_2`, drawn from M3 to M7 (M3 red,
M4 green, M5 blue, M6 orange, M7 purple) with the SRAM outlines in dark blue:
QP-state banks, inbound read queue and outstanding-read table along the north
edge, the four staging macros along the south edge, and the pass-through bus
on M7 in the channel at x 40 to 80 um. `make layout-image` draws it from
`build/sundress_rre/final.gds`.

**The block is not signed off.** The first whole `signoff run` of the routed
block (`signoff_1`) was cut off by a machine stop after two hours, with the
misses listed below and in `signoff/pending`, and had no verdict.
RTL freeze is declared (see State).

## Targets and results

Figures name the run that made them, and `runs/runs.csv` has every run. The
routed figures come from run `signoff_1`, the whole `signoff run` at commit
`6ba954b` on the database of `route_2` (`runs/signoff_1.rst`), which stopped
before all of its checks had reported. SRAM timing
rests on the kit's typical-only fakeram views, derated 10%, so every timing,
power and IR figure is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV | slack >= 0 | -250.5 ps, 5,665 endpoints, TNS -279.9 ns, with no repair after routing (-22.2 ps after the clock tree on wire estimates) | `signoff_1` (`cts_4`) |
| Hold at SS and FF | slack >= 0 | -111.0 ps at SS, -109.3 ps at FF, almost all on scan-in pins | `signoff_1` |
| Slew and capacitance | Liberty and SDC limits | 6,778 pins over the 320 ps slew limit at SS, 2 over capacitance | `signoff_1` |
| Routing overflow | none before detailed routing | 0 (wire length 2.30 m) | `grt_1` |
| Detailed routing | no violation | 5,455 router markers after three passes (62,228 after the first) | `route_2` |
| DRC | no rule beyond a stock block's | 7 rules, 136 markers in 168 of 840 windows (M4 spacing and bends, V3, V4, M3 spacing) | `signoff_1` |
| LVS | clean | 312 shorts | `signoff_1` |
| Static IR drop | 3% per rail (21 mV) | not reported before the stop | `signoff_1` |
| Receive beats | >= 95% | 96.9% | bench `workload` |
| Send beats | >= 95% | 98.0% | bench `workload` |
| Read Request last beat to host descriptor | <= 10 cycles | 10 | bench `workload`, `requests` |
| Pass-through latency | exactly 2 | 2 | bench `workload`, `passthrough` |
| Own checks (scan shift, four-state outputs, SLVT share, utilization, macro clock pins) | `scripts/own_checks.sh` passes | not run on the routed netlist | |
| Port registers against the mean clock arrival | 5% of the period (59 ps) | west edge within 28 ps at SS and 39 ps at FF (wire estimates) | `cts_4` |
| Signal layers | M1 to M7 | M2 to M7 for routing, pins on M4 to M7 | flow settings |
| Size | about 50,000 instances | 156,498 cells after synthesis, 180,981 after the clock tree and its repair | `cts_4` |
| Die area (frozen outline) | <= 79,751 um2 | 79,751 um2 (345.87 x 230.58 um) | `signoff_1` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff_1` |
| Coverage (lines, branches) | 90% | 98.9%, 98.0% | `signoff_1` |

In `signoff_1`, `lock`, `size`, `bench`, `design`, `coverage`, `mutants`,
`structure`, `equiv`, `gatesim`, `crossings`, `corners` and `power` passed,
`frozen`, `rebuilt` and `antenna` had nothing to judge (no ECO start database,
no committed view named, no antenna rules in the kit), and `drc`, `rtl`,
`lvs`, `electrical` and `slack` failed. `ir`, `routing`, `clocks`, `sdc`,
`constrained`, `exceptions`, `parasitics`, `placement`, `macros`, `grid`,
`goals`, `record`, `levels` and `faults` had not reported.

## State

Closed:
- Specification (`doc/plan.rst`), ports and registers (`doc/interface.rst`),
  integration notes (`doc/integration.rst`), and the review table
  (`doc/design_review.rst`), in which every serious finding R1 to R9 names the
  run that covers it.
- Murphi models of the message protocol and of the ordering pipeline
  (`make model`, both pass).
- The whole RTL at full size, a Python reference model, and the top-level
  testbench of ten runs, which pass on the RTL and on the synthesized and
  final netlists, with mutants and coverage in CI.
- Constraints for the `func` and `shift` modes, and the flow from synthesis to
  GDS on the designed floorplan: scan swapped and stitched, the clock tree with
  macro clock buffers and branch trim, global and detailed routing, fill, GDS
  with the cells kept as instances, and the views at each corner with the pin
  order (`make views`).
- A first pass of the full design through the whole `signoff run`, both modes
  and every corner (`signoff_1`), with every miss it reported in
  `signoff/pending`. The run was cut off before its last checks.
- The own checks (`scripts/own_checks.sh`) are written: scan shift through
  every chain, four-state outputs after reset, SLVT share, utilization, and
  macro clock pins against the registers. They have not run on the routed
  netlist.
- RTL freeze (see below), and the frozen outline in the specification.
- CI (`bash .ci/run`, from a clean clone with an empty HOME) passes at commit
  `893357d`: 5 passed, 0 failed, in 37 minutes. The flow step to global
  placement takes most of that, so CI misses its 20-minute aim.

Open (each with its figure in `signoff/pending`):
- Routing has not converged. The router needs about an hour a pass and 38 to
  47 GB on this design, so `make route` wants a machine with 48 GB and swap,
  and a run to its own limit of 64 passes takes longer than a working session.
  `route_2` stopped after three passes (`runs/routing.rst`), which leaves the
  DRC, LVS and routing misses.
- Timing after routing: setup -250.5 ps at SS, hold about -110 ps at every
  corner, and slew on long nets. The repair stage on the routed database
  (`flow/route_repair.tcl`) is written but has not run.
- In `shift` mode, three ready outputs miss their budget from `rst_n` through
  the reset bypass.
- `rtl` fails in the small queue arrays that synthesis maps from memories; the
  cause is not settled (`runs/signoff_1.rst`).
- The synthesized netlist is about three times the planned 50,000 instances
  (`planned_size`).
- The checks that `signoff_1` had not reported when it stopped, and the own
  checks on the routed netlist, have no result on the routed block.
- Review weaknesses W1 (write-buffer depth follows `NUM_CONTEXTS`) and W2 (a
  stale response-last event after a QP is closed and reopened) are open
  (`doc/design_review.rst`). W2 has no test yet. Two mutant survivors are
  argued equivalent, not proved (`runs/mutants.rst`).
- `make signoff` has not been run from a clean checkout in one go. Its stages
  ran one by one on this machine (the route with `DROUTE_END_ITER=2` and the
  final stage with `FINAL_FROM=route`).
- The kit update by ECO and the hand-off of a signed-off block are not done.

RTL freeze: the RTL in `rtl/` is frozen as it stands since commit `608eb43`
(`runs/rtl_freeze.rst`). An RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
docutils, and `rumur` for `make model`. ASAP7 and its platform files are used
where they are installed (`$PDK_ROOT`, `$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off function checks with mutants and coverage, flow to placement with its checks and early sign-off, four-state run, unit tests, document check |
| `make bench` | the top-level testbench, all runs |
| `make unit` | the unit tests |
| `make -C tests/unit/ord_engine reopen` | the test of review weakness W2 (a late response-last event after a QP close and reopen), which fails on the frozen RTL and is a listed miss in CI |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `place_repair`, `cts`, `global_route`, `route`, `route_repair`, `final` | the flow, one OpenROAD session per stage, databases in `build/sundress_rre/` (`DROUTE_END_ITER=N` caps the router's passes, `FINAL_FROM=route` skips the repair stage) |
| `make views` | GDS, abstract LEF, Liberty at each corner, netlist, SPEF, SDC and pin order in `build/sundress_rre/views/` |
| `make scan-shift` | scan shift simulation of the final netlist |
| `make early` | `signoff --early` on the placed database |
| `make signoff` | everything from synthesis to the views, then the whole `signoff run` and `scripts/own_checks.sh` (hours, outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make layout-image` | the README picture from the final GDS |

`build/` is a local folder (or a link to one outside the checkout), and every
result in it is rebuilt by `make` from the committed files.

Three committed files are generated: `design.json` by `flow/design_files.py`
(`make design-json`), `doc/images/place.png` by `flow/layout_image.py` (`make
image`) and `doc/images/layout.png` by `flow/gds_image.py` (`make
layout-image`). `runs/signoff.csv` is written by `signoff run --record`. The testbench programs in `tests/cases/` say in their first line that
`model/gen_cases.py` writes them (`make cases`).
