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

![Placed sundress_rre](doc/images/place.png)

The picture is the placed database of run `rtl_9` (cells grey, macros blue,
keep-outs pale, pins red): QP-state banks, inbound read queue and
outstanding-read table along the north edge, the four staging macros along the
south edge, and the pass-through channel at x 40 to 80 um on the west side.

**The block is not signed off.** RTL freeze is declared at the commit that
carries this README's freeze entry (see State).

## Targets and results

Figures name the run that made them; `runs/runs.csv` has every run. SRAM timing
rests on the kit's typical-only fakeram views, derated 10%, so every timing
figure is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 843.75 MHz (1.185185 ns) | setup WNS -22.2 ps, TNS -3.0 ns at SS with OCV after the clock tree (wire estimates); -204.9 ps, TNS -199.5 ns on the global route's parasitics, before any repair there | `cts_4`, `grt_1` |
| Setup at SS with OCV, hold at SS and FF | slack >= 0 | worst hold -66.5 ps at FF after the tree (scan-in pins), -134.5 ps on the global route; routed timing not measured yet | `cts_4`, `grt_1` |
| Routing overflow | none before detailed routing | 0 (wire length 2.30 m) | `grt_1` |
| Detailed routing violations | none | 62,228 after the first pass; not converged | `route_1` |
| Receive beats | >= 95% | 96.9% | bench `workload` |
| Send beats | >= 95% | 98.0% | bench `workload` |
| Read Request last beat to host descriptor | <= 10 cycles | 10 | bench `workload`, `requests` |
| Pass-through latency | exactly 2 | 2 | bench `workload`, `passthrough` |
| SLVT share | <= 28% of instances | 6.48% | `cts_4`, `scripts/vt_share.py` |
| Starting utilization | 46% | 45.8% (core 341.55 x 226.26 um) | `rtl_9` floorplan |
| Port registers against the mean clock arrival | 5% of the period (59 ps) | west edge within 28 ps at SS and 39 ps at FF | `cts_4` |
| Macro clock pins against the register mean | 59 ps (own check) | 61.4 ps (QP bank 2, SS, wire estimates): a miss | `cts_4`, `scripts/clock_report.tcl` |
| Scan shift through all 17 chains | pass | pass (16 chains of 1,848 or 1,849 flops on `clk`, 87 on `reg_clk`) | `cts_4` netlist, `make scan-shift` |
| Four-state outputs after reset | none unknown | pass | `scripts/four_state.sh` |
| Signal layers | M1 to M7 | M2 to M7 for routing, pins on M4 to M7 | flow settings |
| Static IR drop | <= 3% per rail | not measured yet | |
| Size | about 50,000 instances | 156,498 cells after synthesis, 180,992 after the clock tree and its repair | `cts_4` |
| Die area (frozen outline) | <= 79,751 um2 | 79,751 um2 (345.87 x 230.58 um) | floorplan |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants`, commit `a11db1d` |
| Coverage (lines, branches) | 90% | 98.9%, 98.0% | `signoff --only coverage`, commit `a11db1d` |

The testbench, coverage and mutant figures are from `signoff run
signoff/sundress_rre.toml --only lock,design,bench,coverage,mutants`, which
passes at commit `b0f249d`. `signoff --only gatesim` passes on the synthesized
netlist and the placed database of `rtl_9` (20 of 20 runs), and `--only
size,structure,crossings` passes on the same database. On the global-route
database `grt_1`, `--only placement,macros` passes and `grid` fails until the
final stage's `global_connect` ties the supply pins of the cells added by the
tree and the repairs (`runs/routing.rst`); `--only equiv` passes on `cts_4`.

## State

Closed:
- Specification (`doc/plan.rst`), ports and registers (`doc/interface.rst`),
  and the review table (`doc/design_review.rst`), in which every serious
  finding R1 to R9 names the run that covers it.
- Murphi models of the message protocol and of the ordering pipeline
  (`make model`, both pass).
- The whole RTL at full size, a Python reference model, and the top-level
  testbench of ten runs, which pass on the RTL, with mutants and coverage in CI.
- Constraints for the `func` and `shift` modes, and the flow through placement
  and the clock tree on the designed floorplan, with scan swapped and stitched.
- The scan shift simulation (`make scan-shift`) and the other own checks
  (`scripts/own_checks.sh`).
- RTL freeze (see below), and the frozen outline in the specification.
- CI (`bash .ci/run`, from a clean clone with an empty HOME) passes at commit
  `893357d`: 5 passed, 0 failed, in 37 minutes. The flow step to global
  placement takes most of that, so CI misses its 20-minute aim.

Open:
- Detailed routing, the repair on the routed database, GDS, the views and the
  whole sign-off run. Global routing of the clock-tree database reaches no
  overflow (`grt_1`), but its timing is 205 ps short at SS, and the repair on
  global-route parasitics was too slow at this size (`runs/routing.rst`). The
  detailed router needs about 35 GB on this design, so `make route` wants a
  machine with 48 GB of memory and some swap. The stages are written (`make
  route route_repair final views signoff`). The detailed route of `grt_1`
  (`route_1`, twelve threads) ended its first pass after 56 minutes with
  62,228 violations (most on M2) and a peak of 48 GB, and could not converge
  in the time left, so no routed database, GDS, IR drop, DRC, LVS or whole
  sign-off run exists yet, and `make signoff` has not been run end to end.
- The synthesized netlist is about three times the planned 50,000 instances
  (`planned_size` in `signoff/pending`).
- Macro clock pins arrive up to 61.4 ps after the register mean at SS
  (`clock_skew` in `signoff/pending`).
- Review weaknesses W1 (write-buffer depth follows `NUM_CONTEXTS`) and W2 (a
  stale response-last event after a QP is closed and reopened) are open
  (`doc/design_review.rst`). W2 has no test yet. Two mutant survivors are
  argued equivalent, not proved (`runs/mutants.rst`).
- The kit update by ECO and the hand-off views of a routed database are not
  done.

RTL freeze: the RTL in `rtl/` is frozen as it stands at this commit. It has
not changed since commit `608eb43`. From here on an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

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
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `place_repair`, `cts`, `global_route`, `route`, `final` | the flow, one OpenROAD session per stage, databases in `build/sundress_rre/` |
| `make views` | GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC in `build/sundress_rre/views/` |
| `make scan-shift` | scan shift simulation of the final netlist |
| `make early` | `signoff --early` on the placed database |
| `make signoff` | everything from synthesis to the views, then the whole `signoff run` and `scripts/own_checks.sh` (hours, outside CI) |

`build/` is a local folder (or a link to one outside the checkout), and every
result in it is rebuilt by `make` from the committed files.

Two committed files are generated: `design.json` by `flow/design_files.py` (`make
design-json`) and `doc/images/place.png` by `flow/layout_image.py` (`make
image`). The testbench programs in `tests/cases/` say in their first line that
`model/gen_cases.py` writes them (`make cases`).
