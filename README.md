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

The picture is the routed GDS of run `route_4` (one router pass, RTL of
`608eb43`), drawn from M3 to M7 (M3 red, M4 green, M5 blue, M6 orange, M7
purple) with the SRAM outlines in dark blue: QP-state banks, inbound read
queue and outstanding-read table along the north edge, the four staging macros
along the south edge, and the pass-through bus on M7 in the channel at x 40 to
80 um. `make layout-image` draws it from `build/sundress_rre/final.gds`.

**The block is not signed off.** The last whole `signoff run` (`signoff_3`,
commit `14ad307`, RTL before four later rounds of mends) ended in SIGNOFF
FAIL with every check reported, and that is the last finished layout. The
present RTL (`0307dbd`) is laid out from synthesis into the detailed route
(`route_9`), and it has not been through a whole `signoff run`.
Every miss is listed below and in `signoff/pending`.

## Targets and results

Figures name the run that made them; `runs/runs.csv` has every run and
`runs/` its records. The middle column is `signoff_3`. The right column is the
present RTL on the flow of commit `f6ce603`, at the latest stage that
measures the target. Timing before routing rests on wire estimates, and every
timing, power and IR figure rests on the kit's typical-only SRAM views derated
10%, so all of them are estimates.

| Target | Limit | `signoff_3` | RTL `0307dbd` | Run |
|---|---|---|---|---|
| Setup at SS with OCV | slack >= 0 | -458.9 ps, 7,169 endpoints | -74.1 ps, TNS -5.5 ns after the repair stage on its incremental global route, worst `hc_tdata[118]` into the aligner's spare register (estimate) | `grt_rep_11` |
| Hold at SS, TT and FF | slack >= 0 | -73.5, -103.0 and -135.9 ps | -20.6 ps, the worst of SS and FF, after the repair stage (estimate) | `grt_rep_11` |
| Output budget in `func` | slack >= 0 | -95.7 ps into `scan_out[11]` | not reported separately | |
| `scan_en` in `shift` at SS and FF | slack >= 0 | not timed (held constant) | no routed result; timed on placements only by `scripts/check_scan_enable.tcl` | CI |
| Slew and capacitance | Liberty and SDC limits | 6,488 slew pins at SS, 4 capacitance pins | 210 slew pins, no capacitance pin, after the repair stage (estimate) | `grt_rep_11` |
| Routing overflow | none before detailed routing | 0 | 0, both on the repair stage's incremental route and on the whole route that gives the data nets their guides | `grt_rep_11` |
| Detailed routing | no violation | 62,210 router markers after one pass | 6,786 after seven passes (85,047 after the first, against 158,370 on the old incremental guides of `route_8`); stopped, not finished | `route_9` |
| DRC | no rule beyond a stock block's | 13 rules | not run | |
| LVS | clean | 4,795 shorts | not run | |
| Static IR drop | 2.5% per rail (17.5 mV), the block's share of 3% | VSS 5.25%, VDD 3.21% | not run; the flow's own estimate with the present grid on `signoff_3`'s routed database is VSS 2.18%, VDD 2.07% | `ir_7` |
| Power grid check (`grid`) | connected, no unreached pin | passed | passed on the present grid | `ir_a` |
| Port registers against the mean clock arrival | 59 ps | 184.0 ps, and 354.6 ps of clock slew at TT | not measured; clock branch means 650 to 693 ps at SS after the trim at global route, and the aligner's spare register (a port register of `hc_`) 96 ps before the mean after the repair stage (estimate) | `grt_20`, `grt_rep_11` |
| Macro clock pins against the register mean (own check) | 59 ps | 201.0 ps, extracted | not measured | |
| Receive beats | >= 95% | 96.9% | 96.9% | bench `workload` |
| Send beats | >= 95% | 98.0% | 98.0% | bench `workload` |
| Read Request last beat to host descriptor | <= 10 cycles | 10 | 10 | bench `workload`, `requests` |
| Pass-through latency | exactly 2 | 2 | 2 | bench `workload`, `passthrough` |
| SLVT share (own check) | <= 28% of instances | 5.55% | not measured (6.57% of 199,721 instances on the RTL before, `grt_rep_10`) | |
| Starting utilization (own check) | 46% | 45.7% | 46.7% | `rtl_25` |
| Scan shift through every chain (own check) | every chain | 17 of 17 | not run on the present netlist | |
| Control outputs known after reset, four-state (own check) | every one | 16 of 16 | 16 of 16 on the RTL | CI |
| Size | cells at most 314,000 | 157,697 cells after synthesis | 162,518 cells after synthesis | `rtl_25` |
| Die area (frozen outline) | 79,750 to 79,751 um2 | 79,751 um2 | 79,751 um2 | `rtl_25` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 19 of 20 | CI at `c87b844` |
| Coverage (lines, branches) | 90% | 98.9%, 98.0% | 99.1%, 97.9% | CI at `c87b844` |

## State

Closed:
- Specification (`doc/plan.rst`), ports and registers (`doc/interface.rst`),
  integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`), in which every serious finding names the run or
  test that covers it.
- Murphi models of the message protocol, with a QP close and reopen, and of
  the ordering pipeline (`make model`, both pass).
- The RTL at full size, a Python reference model, and the top-level testbench
  of eleven runs, with mutants and coverage in CI. The two mutant survivors of
  the first draw are proved equivalent by SymbiYosys (`make formal`,
  `runs/mutants.rst`).
- The RTL mends of `733cd59`, `2703c33`, `769ce30` and `0307dbd`, each with a
  testbench case that failed before it (`runs/closure_run_h.rst`,
  `runs/closure_run_j.rst`, `runs/formal_stray_window.rst`): a QP_CONFIG
  write that raises ORD grants the waiting post, no FPDU taken on `rx_`
  before a close acts on the reopened QP, an IRD release waits at most 8
  cycles behind other events, and a completion is judged by the descriptors
  taken on `hrd_` before its own first beat, wherever that beat waits, so one
  that comes before its descriptor is dropped with event 6. The last is also
  proved by `make formal` (`tests/formal/stray_window`). These are RTL results
  only, until a finished layout carries them (see Open).
- In shift, `scan_en` is timed against both clocks with the 5 ns scan budget,
  so every SE pin and clock gate test enable has setup and hold against its
  own clock (`scripts/check_scan_enable.tcl` in CI).
- Review weaknesses W1, W2, W4 and W6 are fixed in the RTL, and the staging
  write path change (findings F1 and F2) is fixed and covered
  (`runs/rtl_late_completion.rst`, `runs/rtl_w4_w6.rst`,
  `runs/stage_write_registers.rst`).
- Floorplan in the frozen outline (345.87 x 230.58 um), power grid designed
  from the drop map of `signoff_3` (`runs/ir_grid.rst`), clock gates split by
  region, a tie cell for each constant load, placement repair to a 50 ps setup
  margin, and repair on the global route's parasitics before detailed routing.
  Every stage is redone only when the content of its inputs changes
  (`flow/stamp.py`) and records its wall time and peak memory.
- The kit update set-up (`make kit`, `runs/kit_update.rst`), the ECO stages
  and their own checks (`make eco`, `runs/eco_trial.rst`), and the hand-off
  views with their read-back check (`make views`, `make views-check`,
  `runs/handoff_views.rst`), each tried on the routed test database of
  `signoff_3`.
- CI (`bash .ci/run` from a clean clone with an empty HOME) at commit
  `c87b844`: 11 passed, 0 failed, with mutants 28 of 30 and 19 of 20 in
  control and coverage 99.1% of lines and 97.9% of branches.

Open (each sign-off miss also stands in `signoff/pending` with its figure):
- No finished layout carries the RTL mends of `733cd59`, `2703c33`, `769ce30`
  and `0307dbd`, or the `shift` constraints of `2703c33`. The last finished
  layout is that of `signoff_3` (commit `14ad307`), so none of these counts
  as done, and `scan_en`'s paths in `shift` have no routed timing result.
- `sundress_rre:constrained:crossings/shift` and its early row are `tool:`
  rows. The check counts the pairing of `scan_en`'s delay on one clock with
  the other clock's SE pins as a crossing without a bound, although each pin
  is timed against the delay on its own clock and only that pairing is cut.
  Retried with signoff 1.6d on the placement of `rtl_24`, the early run gives
  the same. `scripts/check_scan_enable.tcl` stands in for it in CI (it fails
  with the `reg_clk` delay left out or the cut removed). The design cannot
  reach SIGNOFF PASS while the command judges the pairing this way.
- Layout of the present RTL (`runs/closure_run_l.rst`): 162,518 cells after
  synthesis, placement repair met at its 50 ps margin (`rtl_25`), the tree
  stage at -47.4 ps and hold -12.6 ps (`cts_25`), the global route with no
  overflow at -135.6 ps (`grt_20`), and the repair stage at -74.1 ps, TNS
  -5.5 ns and hold -20.6 ps on its incremental route (`grt_rep_11`). The data
  nets then get guides from a whole global route while the clock nets keep
  their trimmed routes, and the router's first pass left 85,047 violations in
  36 minutes (`route_9`), against 158,370 on the incremental guides. Six more
  passes brought it to 6,786, each of the last removing about a tenth, and it
  was stopped there, not finished. The repair after routing,
  the reroute, the final stage, DRC, LVS, the routed IR drop and the own
  checks on a routed database are not done, and the databases lie in the
  build folder of this machine only.
- No whole `signoff run` since `signoff_3`, so every routed figure in
  `signoff/pending` is still that run's: setup, hold, output budget, slew,
  capacitance, port and macro clock skew, routing, DRC, LVS and IR drop.
- The synthesized netlist is about three times the planned 50,000 instances
  (`planned_size`).
- The ECO trial changed 11.08% of the instances (limit 10%), almost all hold
  buffers, on a frozen database that missed hold by 143 ps; its detailed route
  was not run (`eco_changed`). `flow/eco_repair.tcl` now makes its guides as
  the route repair does; that version has not run.
- Weaknesses: the sent-queue age of `769ce30` mends a wait of a second queued
  IRD release that was found by reading the RTL and never shown at the ports,
  so its case passes on the RTL before it, as does the same-bank request
  flood. The bound of 11 cycles on a drop of `hc_tready` is proved by `make formal`
  (`runs/formal_hc_ready.rst`) under a rule of at most six reads of one
  staging bank in a row, which rests on reasoning about `resp_ctx` and
  `tx_egress` (five by that reasoning), and the bank order of aligned beats is
  checked there only to depth 12. Review
  weaknesses W3 and W5 are rules for software. One control mutant survivor is
  killed by the `responder` unit test but not by the top-level testbench
  (`runs/mutants.rst`). Sign-off's `mutants` check stopped once in CI with
  `File 'mutated.json' not found` after running every mutant (commit
  `5b26e64`), and passed alone on the same commit and in every CI run since.
- Hand-off views of a signed-off block, and release 1.0, are not done.

RTL freeze: the RTL was frozen at commit `608eb43` (`runs/rtl_freeze.rst`).
Each change since then names its reason in its commit: review weaknesses W1,
W2, W4 and W6 (`dfd6c78`, `55e1912`, `e585dc6`, failing unit tests), the
staging write path (`5b0e444`, the worst setup path of `signoff_3`), and the
mends of `733cd59`, `2703c33`, `769ce30` and `0307dbd` (failing testbench
cases, for `769ce30` a weakness found by reading the RTL, and for `0307dbd` a
failing formal check). A further RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with
docutils, `rumur` for `make model`, and SymbiYosys with Yices for `make
formal`. ASAP7 and its platform files are used
where they are installed (`$PDK_ROOT`, `$FLOW_HOME/platforms/asap7`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off function checks with mutants and coverage, the ECO configuration's lock check, flow to placement with its checks and early sign-off, four-state run, unit tests and the tests of W2, W4 and W6, the kit update checks, document check |
| `make bench` | the top-level testbench, all runs |
| `make unit` | the unit tests |
| `make unit-no-read`, `make unit-close-ack` | the tests of review weaknesses W4 and W6 (both pass) |
| `make formal` | the SymbiYosys proofs that two surviving mutants change no output, of the bound on `hc_tready` drops, and that a completion is matched exactly when its descriptor was taken before its first beat |
| `make -C tests/unit/ord_engine reopen` | the test of review weakness W2 (a late response-last event after a QP close and reopen); `make unit` also runs the test of the ordering engine with `ort_match` (`tests/unit/late_completion`) |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `place_repair`, `cts`, `global_route`, `global_route_repair`, `route`, `route_repair`, `reroute`, `final` | the flow, one OpenROAD session per stage, databases in `build/sundress_rre/` (`DROUTE_END_ITER=N` caps the router's passes, `FINAL_FROM=route` skips the repair stages); `route` and `reroute` save every router pass and resume a stopped route from the last one |
| `make views` | GDS, abstract LEF, Liberty and SPEF at each corner, netlist, SDC of each mode and pin order in `build/sundress_rre/views/` |
| `make views-check`, `make views-check-test` | each Liberty view read back in OpenSTA and timed through a one-instance top, and that check on damaged copies |
| `make scan-shift` | scan shift simulation of the final netlist |
| `make early` | `signoff --early` on the placed database |
| `make signoff` | everything from synthesis to the views, then the whole `signoff run` and `scripts/own_checks.sh` (hours, outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make layout-image` | the README picture from the final GDS |
| `make stage-times` | wall time and peak memory of each flow stage that has run |
| `make kit`, `make kit-test` | the kit update set-up in `build/kit/`, and its checks on bad inputs |
| `make eco`, `make eco-check`, `make eco-test` | the ECO stages on the frozen database, their own checks, and those checks on bad inputs |
| `make eco-views`, `make eco-views-check` | the same views of the ECO database in `build/sundress_rre_eco/views/`, extracted with the kit's rules, and their read-back |

`build/` is a local folder (or a link to one outside the checkout), and every
result in it is rebuilt by `make` from the committed files.

Three committed files are generated: `design.json` by `flow/design_files.py`
(`make design-json`), `doc/images/place.png` by `flow/layout_image.py` (`make
image`) and `doc/images/layout.png` by `flow/gds_image.py` (`make
layout-image`). `runs/signoff.csv` is written by `signoff run --record`. The testbench programs in `tests/cases/` say in their first line that
`model/gen_cases.py` writes them (`make cases`).
