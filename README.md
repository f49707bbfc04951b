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

The picture is the routed GDS of run `route_4` (one router pass), drawn from M3 to M7 (M3 red,
M4 green, M5 blue, M6 orange, M7 purple) with the SRAM outlines in dark blue:
QP-state banks, inbound read queue and outstanding-read table along the north
edge, the four staging macros along the south edge, and the pass-through bus
on M7 in the channel at x 40 to 80 um. `make layout-image` draws it from
`build/sundress_rre/final.gds`.

**The block is not signed off.** The last whole `signoff run` of the routed
block (`signoff_3`) ended in SIGNOFF FAIL with every check reported. Every
miss is listed below and in `signoff/pending`.


## Targets and results

Figures name the run that made them, and `runs/runs.csv` has every run. The
routed figures still come from run `signoff_3`, the last whole `signoff run`,
made by `make signoff` from an empty build folder at commit `14ad307` on a
block routed with one router pass and without the repair after routing
(`runs/signoff_3.rst`). Since then the RTL (review weaknesses W1, W2, W4 and
W6, and the staging write path), the power grid, the clock tree, the
placement repair and the staging row's floorplan have changed. The flow at
commit `57f0796` (clock gates split by region, setup repair in repeated
calls, the HB delay cells for hold repair, the strip between the staging pairs
blocked and the staging read data register fenced) was run from the
synthesized netlist as `rtl_14` (`runs/closure_run_d.rst`). The current flow
(commit `e6f9c78`) also keeps less of M5 to M7 in reserve at global route,
fences the read data register between the staging pairs, takes the trunk
rule off the clock nets before the global route, and routes in saved passes
that a later session resumes (`runs/closure_run_e.rst`). Commit `116756b`
makes the tree's branch trim buffers in the database, which is faster and gave
the same tree on the tree stage. The global route of `rtl_15`'s tree database
ended with no overflow, its detailed route and a first trial of the repair
after routing ran, and clock gates fed from the register tree were tried in
the tree stage (`runs/closure_run_f.rst`). On a new machine the flow was run
again from the synthesized netlist and repeated `rtl_15` exactly (`rtl_16`).
A tree with the gates as sinks of the register tree gave no better timing,
and the global route's wires were compared with the placement estimate,
which led to a repair stage on the global route's parasitics before detailed
routing (`global_route_repair`, commit `c1ee1ad`, `runs/closure_run_g.rst`).
The tree stage repeated `cts_16` exactly (`cts_17`). Its global route showed
that the branch trim made in the database (`116756b`) mistimed its later
rounds, and the trim now routes the changed nets between rounds (commit
`009cfc9`, `grt_14`). Commit `733cd59` then mended three RTL faults, each
found by a testbench case, and the flow, the shift constraints and the repair
on the global route changed with them (`runs/closure_run_h.rst`). The new
netlist is laid out from synthesis, so every layout figure below from an
earlier run is of the RTL before that commit. Its first placement repair
(`rtl_17`) ended at -36.5 ps in the QP-state loop, because Yosys's `share`
pass had put the loop's two link reads in series. Synthesis now leaves that
pass out (`8fdd2d1`), global placement puts the core reset synchronizer at the
core's centre (`a557a9b`), and placement repair times the clock gates'
enables at their tree latency (`98fa2e6`, `2d8c7b2`) and works to a 50 ps
setup margin for the clock derate (`29d7a01`). Placement repair then ends with
every setup path at +50.2 ps or more in 6.9 minutes (`rtl_22`), and the tree
stage takes 28 minutes, against 221 before, and ends at WNS -36.2 ps, TNS
-0.33 ns and hold -4.1 ps (`cts_22`, `runs/closure_run_i.rst`). Commits
`2703c33` and `769ce30` then changed the RTL again (FPDUs across a close, the
IRD release bound), and the flow gives each constant load its own tie cell
and repairs the reset bypass nets (`be46d20`, `0c84f4b`); that RTL is laid
out from synthesis as `rtl_24`, `cts_24`, `grt_19` and `grt_rep_6`
(`runs/closure_run_j.rst`). The earlier runs
of this round are in `runs/closure_run_a.rst`, `runs/closure_run_b.rst`,
`runs/closure_run_c.rst` and `runs/clock_feed.rst`. SRAM timing rests on the
kit's typical-only fakeram views, derated 10%, so every timing, power and IR
figure is an estimate.

| Target | Limit | Last whole sign-off (`signoff_3`) | Since then | Run |
|---|---|---|---|---|
| Setup at SS with OCV | slack >= 0 | -458.9 ps, 7,169 endpoints (TT: -92.3 ps) | -283.9 ps at global route before the staging change (estimate); with the change and the gate split, -44.5 ps at the end of the tree stage with one setup call (estimate); with the staging row's placement fixed, -0.8 ps after placement repair and -25.5 ps at the end of the tree stage (estimate); -145.2 ps and TNS -102.8 ns at global route with the read data register between the pairs (estimate); on the tree database before repair the global route's wires take -99.1 ps to -292.1 ps, from data-path wires with 11 to 43% more capacitance than estimated (estimate); -201.2 ps and TNS -109.7 ns at global route with the trim routed between rounds, before the repair stage on the global route (estimate); on the current flow and RTL +50.2 ps after placement repair to its margin and -36.2 ps, TNS -0.33 ns at the end of the tree stage and -351.2 ps, TNS -83.8 ns at global route before its repair, where the trim ran away; with the trim fixed -36.1 ps after the tree, -119.3 ps, TNS -49.4 ns at global route and -26.4 ps, TNS -0.60 ns after the repair on it (estimate); on the RTL of `769ce30` -29.1 ps, TNS -0.08 ns after the tree and -234.8 ps, TNS -108.1 ns at global route, and +0.1 ps after the setup call of the repair on it, whose stage then stopped (estimate) | `grt_5`, `cts_13`, `rtl_14`, `cts_15`, `grt_12`, `grt_probe`, `grt_14`, `rtl_22`, `cts_22`, `grt_17`, `cts_23`, `grt_18`, `grt_rep_5`, `cts_24`, `grt_19`, `grt_rep_6` |
| Hold at SS, TT and FF | slack >= 0 | -73.5, -103.0 and -135.9 ps | -190.9 ps at FF at global route (estimate), behind a gated branch whose trunk wire runs round the staging macros; -4.1 ps at FF at the end of the tree stage and -14.2 ps after the repair on the global route (estimate); on the RTL of `769ce30` -26.4 ps after the tree, into the ORT macro's write data, and -25.1 ps at global route, and +5.0 ps after the hold call of the repair on it (estimate) | `grt_5`, `cts_22`, `grt_rep_5`, `cts_24`, `grt_19`, `grt_rep_6` |
| Output budget in `func` | slack >= 0 | -95.7 ps into `scan_out[11]` | not measured | |
| Slew and capacitance | Liberty and SDC limits | 6,488 slew pins at SS, 4 capacitance pins (53.6 fF) | not measured after routing; macro outputs with more than 30 um of wire are now buffered at placement (1,249) | `rtl_12` |
| Routing overflow | none before detailed routing | 0 | 0 before the staging change; with it, 32,565 after one extra iteration over the staging row (`grt_8`), and on the global placement 41,193 cut to 4,710 after three by the placement fixes (`grt_gpl_1`, `grt_gpl_3`); with a tenth of M5 to M7 kept, 721 after three on the tree database (`grt_cts15_2`) and 428 on the global placement with the read data register between the pairs (`grt_gpl_7`); the stage's global route of `cts_15` with the trunk rule did not converge in 50 extra iterations (`grt_10`), and without it stopped with 235 after 50 (`grt_11`); none after 10 extra iterations on the tree database of `rtl_15` (`grt_12`) | `grt_5`, `grt_8`, `grt_gpl_3`, `grt_cts15_2`, `grt_gpl_7`, `grt_10`, `grt_11`, `grt_12` |
| Detailed routing | no violation | 62,210 router markers after one pass | 79,408 after the first pass of `grt_12`'s route (70 minutes at eight threads, 47.0 GB peak); 153,595 after the first pass of `grt_rep_5`'s (99 minutes, 46.6 GB peak, with swapping); both stopped in the second pass | `route_5`, `route_6` |
| DRC | no rule beyond a stock block's | 13 rules | not run | |
| LVS | clean | 4,795 shorts | not run | |
| Static IR drop | 2.5% per rail (17.5 mV), the block's share of 3% | VSS 5.25%, VDD 3.21% | VSS 2.18%, VDD 2.07% with the new grid on the routed database of `signoff_3` (the flow's own estimate, not sign-off) | `ir_7` |
| Power grid check (`grid`) | connected, no unreached pin | passed | passed on the new grid; `power` and `ir` need routed nets and could not run on a global route | `ir_a` |
| Port registers against the mean clock arrival | 59 ps | 184.0 ps, and 354.6 ps of clock slew at TT | not measured after routing | |
| Macro clock pins against the register mean (own check) | 59 ps | 201.0 ps, extracted | +167 ps at worst with the leaf feed (`grt_5`); with the feed one level up, nine of eleven within 20 ps and two at +115 and +118 ps on the trial placement (`grt_7`), both at global route; -11 to +20 ps at SS and FF on the placement estimate of the tree stage, with the two long feeds tapped one level higher (`rtl_13`) | `grt_5`, `grt_7`, `rtl_13` |
| Hold buffers | as few as the clock allows | 28,053 in the tree stage, 16,581 more after routing (`rr_1`) | 14,756 in the tree stage (`cts_7`); 23,129 with the clock gates split and buffers only (`cts_11`); 13,116 delay cells with the HB cells allowed, against 23,126 buffers without on the same placement (`cts_13`, `cts_14`); 1,268 on the current flow (`cts_22`) | `cts_11`, `cts_13`, `cts_14`, `cts_22` |
| Receive beats | >= 95% | 96.9% | 96.9% | bench `workload` |
| Send beats | >= 95% | 98.0% | 98.0% | bench `workload` |
| Read Request last beat to host descriptor | <= 10 cycles | 10 | 10 | bench `workload`, `requests` |
| Pass-through latency | exactly 2 | 2 | 2 | bench `workload`, `passthrough` |
| SLVT share (own check) | <= 28% of instances | 5.55% | not measured | |
| Starting utilization (own check) | 46% | 45.7% | 46.7% in the frozen outline | `rtl_24` |
| Scan shift through every chain (own check) | every chain | 17 of 17 | not run on the new netlist | |
| Control outputs known after reset, four-state (own check) | every one | 16 of 16 | 16 of 16 on the RTL | CI |
| Size | cells at most 314,000 (locked); about 50,000 instances estimated | 157,697 cells after synthesis | 162,746 cells after synthesis of the RTL of `769ce30` | `rtl_24` |
| Die area (frozen outline) | 79,750 to 79,751 um2 | 79,751 um2 | 79,751 um2, fixed in the floorplan | `rtl_13` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 19 of 20 | CI's function checks at `72717f1` |
| Coverage (lines, branches) | 90% | 98.9%, 98.0% | 99.1%, 97.9% | CI's function checks at `72717f1` |

## State

Closed:
- Specification (`doc/plan.rst`), ports and registers (`doc/interface.rst`),
  integration notes (`doc/integration.rst`), and the review table
  (`doc/design_review.rst`), in which every serious finding names the run or
  test that covers it.
- Murphi models of the message protocol, with a QP close and reopen, and of
  the ordering pipeline (`make model`, both pass).
- The whole RTL at full size, a Python reference model, and the top-level
  testbench of eleven runs, the new `reopen` run among them (a QP closed and
  reopened with the last beat of a segment held on `pl_`), with mutants and
  coverage in CI. The two mutant survivors of the first draw are proved
  equivalent by SymbiYosys (`make formal`, `runs/mutants.rst`).
- Three RTL faults are mended in `733cd59`, each with a testbench case that
  failed before and passes after (`runs/closure_run_h.rst`): a completion
  with the tag of a descriptor still waiting on `hrd_` is dropped with event
  6 (`errors`), a QP_CONFIG write that raises ORD grants the waiting post
  (`ordering`), and a close marks the QP's segments taken on `rx_` that wait
  for their table check, so the reopened QP never checks them (`reopen`).
- Commits `2703c33` and `769ce30` carry those marks on to where each FPDU
  acts: a Read Request or a segment's completion taken on `rx_` before a close
  changes nothing on the reopened QP (`reopen`, four spoilt-segment cases and
  a Read Request across a close), and an IRD release waits at most 8 cycles
  behind other events (`requests`, a request flood). Each case failed on
  `01c5429`. The unit tests and the message model follow the rule.
- In shift, `scan_en` is timed against both clocks with the 5 ns scan budget,
  so every SE pin and clock gate test enable has setup and hold against its
  own clock, and no `set_max_delay` above the locked 1.185 ns remains.
- The tree stage's hold report and last legalization see every hold check
  again (`e670759`); the records of the runs whose figure covered only
  scan-in, port and macro pins say so. On the `rtl_16` netlist the stage then
  ends at hold -0.7 ps at FF, into a staging macro's address (`cts_18`).
- Placement of the current RTL meets setup with 50 ps to spare, with the
  clock gates' enables timed at their tree latency, in 6.9 minutes of
  placement repair (`rtl_22`), and the tree stage takes 28 minutes
  (`cts_22`, `runs/closure_run_i.rst`).
- Review weaknesses W1, W2, W4 and W6 are fixed in the RTL
  (`runs/rtl_late_completion.rst`, `runs/rtl_w4_w6.rst`). Their unit tests
  pass, and CI lists no miss.
- The staging write path change (`runs/stage_write_registers.rst`): a write
  data register per staging bank beside its macro pair, with a registered
  select, in place of the select that made the worst setup path of
  `signoff_3`. It was reviewed by working cases through it, and both
  findings (F1, F2 in `doc/design_review.rst`) are fixed and covered.
- The frozen outline is a locked goal and the floorplan now uses it as fixed
  numbers (345.87 x 230.58 um).
- The power grid is designed from the drop map of `signoff_3`
  (`flow/pdn_grid.tcl`, `runs/ir_grid.rst`). The flow's own drop estimate
  on that run's routed database goes from 5.25% and 3.21% to 2.18% and 2.07%.
  The chip's share of the drop limit is stated in `doc/integration.rst`.
- The kit update set-up (`make kit`, `runs/kit_update.rst`) finds the 36
  banned cells by query and writes the dont-use lists, the RC estimate and
  the extraction rules with 12% more capacitance on M1 to M7. The ECO stages
  (`make eco`), their own checks and `signoff/sundress_rre_eco.toml` exist
  and were tried on the routed database of `signoff_3` (`runs/eco_trial.rst`).
- Every flow stage is redone only when the content of its inputs changes
  (`flow/stamp.py`), and records its wall time and peak memory
  (`make stage-times`).
- Clock gates with more than 32 registers are split by region before the
  tree (`flow/clock_gate_split.tcl`, 39 gates into 768), and setup repair
  runs in repeated calls in placement repair, which now
  ends at -2.9 ps against -54.7 ps (`rtl_13`). Sign-off's `equiv`, `rtl`,
  `structure` and `crossings` pass on that placement-repaired netlist with
  the gate copies, and `drc` passes on the placed grid and cells in the 168
  windows it drew (`runs/closure_run_c.rst`).
- Hand-off views (`make views`, `make eco-views`): each corner's Liberty
  and SPEF from a session of its own with its parasitics read back, the SDC
  of both modes and the pin order, with a read-back check that times a path
  through each Liberty (`make views-check`, `runs/handoff_views.rst`). They
  were made on the routed test database of `signoff_3`, not on a signed-off
  block.
- CI (`bash .ci/run`, from a clean clone with an empty HOME) at commit
  `57f0796`: 10 passed, 0 failed, in about 40 minutes with a layout run
  beside it. At `e64b5dc` and `49fb8fa` it gave the same. At `5b26e64` it
  failed twice: the flow check on taps left under the new strip blockage
  (fixed in the next commit), and sign-off's `mutants` check, which stopped
  with `File 'mutated.json' not found` from its own Yosys step after running
  every mutant. The same `mutants` check passed when run alone on the same
  commit and in the CI run of `57f0796`, so it is listed here as an
  intermittent fault of the check, seen once. At `f4ef877`, `e6f9c78`,
  `f7066ed` (flow `116756b`), `de8b223`, `6ecb0dc` and `85affa6` (flow
  `009cfc9`) it gave 10 passed, 0 failed, the last three on a new machine.
  At `a552cbb` (the RTL mends) it gave 9 passed, 1 failed: sign-off's early
  run in the flow check found that the first shift constraints of `scan_en`
  left its paths into the `reg_clk` chain without a bound. With the bound of
  `f52d836` the early run gives the `sdc` item as open (see Open), and CI at
  `64a052a` gave 10 passed, 0 failed. At `a557a9b` (synthesis without resource
  sharing and the core reset synchronizer at the core's centre) it gave 10
  passed, 0 failed. Later commits change placement repair, which CI does not
  run, and documents and records, on which the document check passes.

Open (each with its figure in `signoff/pending`):
- `sundress_rre:constrained:crossings/shift` (and its early row) is a
  `tool:` row. The check counts the pairing of `scan_en`'s delay on one clock
  with the other clock's SE pins as a crossing without a bound, although each
  such pin is timed against the delay on its own clock and only that pairing
  is cut. `scripts/check_scan_enable.tcl` stands in for it in CI; it passes on
  the placement of `rtl_22` (30,773 pins) and fails with the `reg_clk` delay
  left out or with the cut removed. So the design cannot reach SIGNOFF PASS
  while the command judges the pairing this way.
- No whole `signoff run` has been made since `signoff_3`, so every routed
  figure in `signoff/pending` is still that run's, of the RTL before
  `733cd59`. The RTL of `769ce30` is laid out from synthesis on the flow of
  `0c84f4b` (`runs/closure_run_j.rst`): 162,746 cells, placement repair met
  at its 50 ps margin in 8.7 minutes (`rtl_24`), the tree stage ends at WNS
  -29.1 ps, TNS -0.08 ns and hold -26.4 ps in 32 minutes (`cts_24`), and its
  global route at -234.8 ps, TNS -108.1 ns and hold -25.1 ps with no overflow
  (`grt_19`). Its repair stage took setup to +0.1 ps and hold to +5.0 ps but
  stopped in its last incremental global route with `GRT-0116` (congestion),
  once with hold repaired on the global route's parasitics (62 minutes for 163
  cells, `grt_rep_6`) and once on placement estimates (4 minutes,
  `grt_rep_7`). The stage now ends with a whole global route of the repaired
  netlist; that run (`grt_rep_8`) had not ended at this commit, so there is no
  database of the new RTL to route yet. The worst path at global route runs from
  `u_tx_egress.skid_valid` to the header registers through a NAND2x1 at 501
  ps of slew. The databases lie in the build folder of this machine only. The
  previous RTL's best database
  (`grt_rep_5`: -26.4 ps, TNS -0.60 ns, hold -14.2 ps) was routed for one
  pass (`route_6`): 153,595 violations in 99 minutes at a peak of 46.6 GB,
  twice `route_5`'s, mostly end-of-line keep-out, shorts and spacing on M2 to
  M4, with M7 carrying only 43 mm of 2.24 m of wire; the cause is not found.
  On that pass the repair after routing no longer times changed nets without
  wires (no `EST-0027`, `rr_4`), but new guides remain the open step: a whole
  global route on the routed database ran 40 minutes and stopped with
  `GRT-0116` (congestion), and the incremental one of `rr_2` and `rr_3`
  printed nothing for an hour. With the overflow accepted after two extra
  iterations the guides take 30 seconds (`rr_5`, now in
  `flow/route_repair.tcl`); no reroute has run on them. `flow/eco_repair.tcl` still opens an
  incremental global route around its repairs. Detailed routing to zero
  violations, the reroute, DRC, LVS, the routed IR drop and the own checks on
  a routed database are not done.
- Clock tree (`runs/clock_feed.rst`, `runs/closure_run_a.rst`,
  `runs/closure_run_b.rst`, `runs/closure_run_c.rst`): the tree is balanced
  on placement estimates, and at global route the trunk nets whose drivers
  the tree builder legalized far from their loads ran up to 115 ps slower
  than estimated. Branches are trimmed again on the global route's wires,
  but a wire-dominated branch can't be matched by cell delay at both
  corners. With the feed one level above the leaf through a relay, nine of
  eleven macros came within 20 ps of the mean at global route on the trial
  placement (`grt_7`), and QP banks 0 and 2, with the longest feeds, stayed
  115 to 118 ps late; they are now tapped one level higher again, which has
  not yet been seen at global route. Hold repair after the tree grew to
  23,129 buffers with the gates split (`cts_11`). The worst endpoints are
  scan-in pins, and how the misses split between scan-in and functional
  pins has not been counted.
- Setup repair is slow when it starts far from met. A call that starts at
  -148.5 or -175.0 ps with 2,480 to 3,422 failing endpoints prints no
  progress row for over an hour (`cts_19`, `cts_20`, stopped), while with
  placement repaired to its margin the whole tree stage takes 28 minutes
  (`cts_22`). On the global route's parasitics the call still starts at -170
  to -262 ps, so the time of the repair stage there, and of the whole `make
  signoff`, is not known.
- The synthesized netlist is about three times the planned 50,000 instances
  (`planned_size`).
- The sent-queue age of `769ce30` mends a wait of a second queued IRD release
  that was found by reading the RTL; about 3,000 testbench variants never
  showed it at the ports on `2703c33`, so its case (`requests`) passes on
  both. The same-bank request flood passes on `01c5429` too.
- The bound of 11 cycles on a drop of `hc_tready` in `doc/interface.rst`
  rests on reasoning over the staging skid, not on a proof; 3 cycles have
  been seen in simulation.
- Review weaknesses W3 and W5 are rules for software
  (`doc/design_review.rst`). The control survivor that the staging change
  brought is killed by the `responder` unit test but not by the top-level
  testbench (`runs/mutants.rst`).
- The ECO trial changed 11.08% of the instances (limit 10%), almost all hold
  buffers, on a frozen database that misses hold by 143 ps; its detailed
  route was not run (`eco_changed`).
- Hand-off views of a signed-off block, and release 1.0, are not done.

RTL freeze: the RTL in `rtl/` was frozen at commit `608eb43`
(`runs/rtl_freeze.rst`). The changes since then are the fix of review
weaknesses W1 and W2 (commits `dfd6c78` and `55e1912`, reason: the failing
unit test of W2), the fix of W4 and W6 (commit `e585dc6`, reason: their
failing unit tests), and the staging write path (commit `5b0e444`, reason:
the worst setup path of `signoff_3`, reviewed before it landed), and three
mends in commit `733cd59` (reason: a testbench case of each that failed before
the mend): a completion carrying the tag of a descriptor not yet taken on
`hrd_` is dropped with event 6, a QP_CONFIG write that raises ORD grants the
waiting post, and a close marks the QP's segments taken on `rx_` that still
wait for their table check. Commit `2703c33` carries those marks on to where
each FPDU acts, so that no FPDU taken on `rx_` before a close acts on the
reopened QP, and bounds the wait of an IRD release behind other events
(reason: testbench cases that failed before the mend). Commit `769ce30`
counts that wait from the sent queue's last empty cycle (reason: a weakness
found by reading the RTL). A further
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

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
| `make formal` | the SymbiYosys proofs that two surviving mutants change no output |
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
