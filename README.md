# Rotala-ZRWA

Rotala-ZRWA is the zone random-write area translator of a zoned-namespace SSD
controller. It gives each rewritten sector of a zone's 256 KiB window a DRAM
staging slot, answers lookups of where a sector is staged, and turns a
flushed zone into copy descriptors for the flash write path. It is built on
ASAP7 at 937.5 MHz as a top level with four identical hardened bank
partitions and a merge partition, 30 SRAMs in all, in two revisions (B gives
a 3.648 um strip of the south edge away).

![Routed top level, revision B (response-branch run)](runs/pictures/zrwa_top-b-final-response-branch.png)

**Status: not signed off.** The bank, both merges and top B pass the
machine's `signoff` (`SIGNOFF PASS`); top A fails its slew limit at one pin
(352.4 ps at SS against 320 ps). The project's own checks pass on revision
A and on revision B but for its flat clock skew at FF (109.2 ps against
100 ps). Both misses stand under Open items.

Every figure below comes from the response-branch run
(`runs/response-branch.rst`): `make signoff` into an empty build folder,
which built all five layouts from the checkout and ran the full `signoff
run` of each and the project's own checks of both revisions. The run was
stopped once while the tops were routed and started again in the same
folder, where make kept the partitions and built both tops again from
their clock tree stage.

## Targets and results

Figures from the full `signoff run` of each layout and the project's own
checks in the response-branch run (`runs/response-branch.rst`), unless the
row says otherwise. `runs/signoff.csv` holds the figures of those signoff
runs.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | at least 3,990 | 4,000 | bench `workload` |
| updates per 1,000 cycles in one bank | at least 495 | 971 from an empty bank, 499 with 8 to 1 free slots for random sectors, one sector over and over and two in turn (the slowest 1,000 cycles of all 24 streams), 500 on a full bank | bench `workload`, `near_full` and `full_bank` |
| lookup latency without contention | at most 8 cycles | 8 | bench `workload` |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 mutants | pass at every level (mutants: bank 90% and 75%, merge 90% and 95%, top 90% and 80%) | `make function` (slot-reuse run) |
| core clock at SS, setup | 0 ps | bank +6.4, merge A +6.4, merge B +1.7, top A +5.7, top B +10.7 | |
| hold at SS and FF | 0 ps | bank +11.3, merge A +19.7, merge B +6.9, top A +17.1, top B +11.3 | |
| clock slew at TT | 60 ps | bank 53.0, merge A 25.0, merge B 34.9, top A 46.6, top B 46.0 | |
| port skew at the port registers | 53.3 ps | bank 16.7, merge A 24.7, merge B 28.5, top A 42.9, top B 45.5 (largest over the corners, at SS) | |
| flat insertion, skew | 600 ps, 100 ps | A: core_clk 572.6 ps at SS (401.3 ps at FF), skew 76.4 and 96.6 ps, axi_clk 521.2 ps; B: core_clk 554.2 ps at SS (387.1 ps at FF), axi_clk 497.6 ps, skew 83.1 ps at SS and **109.2 ps at FF** | `make checks REVISION=a\|b` |
| flat setup and hold | 0 ps | A: setup +5.2 ps at SS, hold +11.2 ps at FF; B: setup +6.2 ps, hold +11.2 ps; every mode and corner | `make checks REVISION=a\|b` |
| static IR drop | 3% per rail: 2% at the top, 1% in a partition | bank 0.75%, merge A 0.55%, merge B 0.39%, top A 1.74%, top B 1.76% | |
| power on the workload | none | bank 31.79 mW, merge A 6.55 mW, merge B 6.54 mW; chip 139.23 mW (A), 139.16 mW (B), the partitions counted with their own runs | |
| SLVT share | at most 25% of cells | 4.3% of the chip on both revisions (bank 4.7%, merge A 3.8%, merge B 4.0%, top A 2.9%, top B 2.7%) | `make checks REVISION=a\|b` |
| starting utilization | bank 52%, merge 50% (B 54%) | bank 52.1%, merge A 50.2%, merge B 53.7% | `make checks REVISION=a\|b` |
| outline area | bank 18,940, merge 4,850, top 119,800 um2 | 18,936.7, 4,811.9 (B 4,491.1), 119,791 | |
| DRC, LVS, equivalence | clean | clean at every level (DRC 0 in the deck's sampled windows on each top, which signoff draws) | |
| full signoff run | `SIGNOFF PASS` | bank, merge A, merge B, top B; **top A fails electrical: slew 352.4 ps at SS at one pin (limit 320 ps)** | `make signoff` |
| kept pins of revision B | identical west, north, east pins; south order | pass: 228 west, 112 north and 30 east pins alike, 164 south pins in order | `make check-kept-pins`; `make check-kept-pins-faults` (input-repeater run) |

## Open items

Every miss stands in `signoff/pending` with its figure:

- `zrwa_top-a:electrical`: top A's full signoff run fails the slew limit at
  one pin, `_20778_/A` (352.4 ps at SS against 320 ps; 291.2 ps at TT), the
  spine's OR input from the walk data net `bank_wlk_rdata[125]`. The flow's
  final report shows it; the second physical ECO pass's report after its
  repairs did not. The row makes that run `SIGNOFF OPEN`, not `SIGNOFF
  PASS`.
- `clock_tree`: revision B's flat core_clk skew is 109.2 ps at FF against
  100 ps, from the top's earliest sink (`u_registers.cpy_valid_seen`,
  277.9 ps; the top's sinks average 335.8 ps) to bank 0's latest (387.1
  ps). At SS it is 83.1 ps, and insertion passes at both corners.
- The design is therefore **not signed off**: `make signoff` exits
  non-zero on these two items, and every other check of both revisions
  passes.
- `signoff run --release` was not run (it admits no open item), and no
  release has been made.
- The hand-off views (`make handoff`) and `make check-liberty-model` were
  not run on these layouts, and the integration notes' figures that name
  earlier runs stay as they were.
- Not run on these layouts: the own checks' and simulations' planted
  faults, and the kept-pin check's planted faults.
- A weakness found by reading the merge, not by a failing test: its
  round-robin cleanup pick masks an entry while that entry's bank is
  cleaning, so the pointer can pass it. If completions of the same bank
  keep arriving, a waiting cleanup can be overtaken again and again; the
  interface document bounds the FLUSH_DONE wait only while no later
  completion of that bank is taken.

Further passes of the physical ECO (`fix3` to `fix6`), which no layout
uses, stand in `flow/extra_passes.mk`, outside the build and CI; the file
names the commits at which they ran.

The scan shift simulation passes through every chain of all three levels
of both revisions, and the four-state reset simulation passes
(response-branch run). Mutant
survivors that still want a test, and those that no port test reaches, are
listed in `tb/README.rst`. `tb/pending` is empty.

## RTL freeze

The RTL is frozen at commit 128d48d (the specification, section RTL
freeze). From then on a change to the RTL needs a reason from a report, a
review finding or a failing test, named in its commit. The ten changes
since, each told with its reason in that section and in its commit:

| change | reason | commit |
|---|---|---|
| the spine's flush-start selection registered | flat timing, bank to bank, -180.6 ps | a82a0fb |
| the bank's drain loads its insert fields into one register set | signoff setup, -109.3 ps | 5784fe7 |
| the spine ORs and registers the walk data per side of the merge | the top's global routing short of tracks over the merge | 5784fe7 |
| each return queue's release from its own copies of the response side's valid and ready history | the placed top's response path, -35.9 ps | bb01059 |
| each return queue reads its head and next entries by the registered head | the response path, -133.9 ps in signoff | c36203b |
| the response side keeps `done_next` as a net of its own | rsp_ready into the completion flags, -156.7 ps placed | 2e70ded |
| the AXI4-Lite slave acts only at an edge where its valids and readies are all high | a failing bench test | 30d8073 |
| an in-place UPDATE writes its table word back in the cycle after its read | a failing bench test | bbb3cd7 |
| an UPDATE that finds the prefetch queue empty is served in place if its sector is staged and not in flight | a failing bench test | 6807ad7, 7532c9a |
| a rewrite that finds the prefetch queue empty reuses its sector's in-flight slot | a failing bench test | 7c85762 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (format package, macro wrappers, clock gate, reset synchronizer), `bank/`, `merge/`, `top/` |
| `sim/` | simulation model of `fakeregfile_128x64` with the LEF's ports, the scan shift simulation (`sim/scan/`) and the four-state reset simulation (`sim/xcheck/`) |
| `tb/` | the self-checking top-level testbench (`tb/README.rst` lists its runs) |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | case files written by `model/gen_cases.py`, and the floorplan check's bad input |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD stages, driven by `flow/flow.mk`, and the own checks (`flow/checks/`) |
| `signoff/` | signoff configurations and the locked limits |
| `doc/` | specification, interface, design review and model checking |
| `runs/` | the run table and records with layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its `SIGNOFF PASS` counts. It also needs Yosys, OpenROAD and sta,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's
`rumur`. The project's own checks stand beside signoff for what it does not
judge: flat timing across the levels, flat clock insertion and skew, the
SLVT share, utilization and channels, the scan shift simulation and the
four-state reset simulation.

## Commands

The test command, which CI runs, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at every
level, takes the bank partition through placement with its placed timing
report, the floorplan and scan check and its planted faults, runs
`signoff run --early` on the placed bank and on the synthesized merge and
top, and checks the layout plan of `make signoff`.

`make signoff` builds every level of both revisions from the checkout to
GDS, writes the partitions' views one corner a session, runs the full
`signoff run` on each level (the bank and both merges side by side, then
both tops side by side) and then the project's own checks of each revision
(`make checks simchecks REVISION=a|b`) and the kept-pin check. Every step
runs even when an earlier one fails, and the target fails if any did. The
three partitions build side by side (`FLOW_THREADS` threads each), and each
top starts once its bank and merge are built; a level whose partition
failed is not started. The target first dates every tracked file by its
last commit (`flow/restore_dates.py`), so that a run stopped by the end of
a working session goes on in a later checkout of the same commits with the
build folder kept: make keeps each stage made since and makes again only
what a later commit changed. `make check-signoff-plan`, part of `make
test`, dry-runs the layout step and fails unless it starts the flow of all
five builds; it is seen to fail on a copy of the Makefile whose layout
targets are pattern rules, which make does not apply to phony targets.
The stages can be
run one at a time:

    make synth|floorplan|place|timing|cts|grt|route|patch|eco|fix|fix2|final|gds|abstract LEVEL=zrwa_bank|zrwa_merge|zrwa_top REVISION=a|b

At the top, `fix` and `fix2` are the two passes of the physical ECO
(`flow/fix.tcl`): repairs on the routed and extracted database
(tie cells beside constant outputs, clock leaves split where the wire makes
the slew, with the new buffer beside the leaf buffer, port registers moved
towards the mean clock arrival, repeaters in front of partition inputs that
the top drives with a slow edge, slew, setup and hold), then only the
changed nets routed again with every other routed net held
(`flow/fix_route.sh`, `flow/hold_wires.py`), and last the detailed
router's own check and repair of the whole database, which reroutes only
the nets at its markers (`flow/fix_clean.tcl`; it applies the spacing
rules that the router does not apply against held wires; where the router
stops on a pin none of whose access points lies in its worker, DRT-1231,
the step runs again with workers of 9 global routing cells instead of 7).
Merge A's final database comes from the timing ECO (`eco`), merge B's from
the first physical ECO pass, and the bank's and both tops' from the second
(`flow/flow.mk`, `final_from`).

A full signoff run with `--record` (`make signoff SIGNOFF_ARGS=--record`)
writes its main figures into `runs/signoff.csv`, which signoff's `record`
check holds the next run to.

`make checks` runs the flat timing, clock and shares checks on the signoff
runs' layouts and parasitics, and `make simchecks` the scan shift and reset
simulations; `make check-checks-faults` and `make simchecks-faults` show each
of them failing on a planted fault. `make model` runs the Murphi models, and
`python3 model/gen_cases.py` rewrites the bench's case files.

`make check-kept-pins` compares the two revisions' routed tops: every west,
north and east pin must have the same name, layer, shape and place on the
chip (revision B 3.648 um lower in y), and the south pins the same order and
layer. `make check-kept-pins-faults` shows it failing on a moved pin and a
swapped south pair, and `make check-floorplan-top-faults` shows the floorplan
check failing on a mirrored bank off its tracks. `openroad -python -exit
flow/cut_lines.py DATABASE` counts the top's nets across vertical cut lines
against the horizontal tracks free there.

## Hand-off views

    make -j3 handoff REVISION=a|b

collects the views of one revision into `build/handoff/zrwa_top-REVISION/`,
a folder for the top and one for each partition:

| folder | contents |
|---|---|
| `layout/` | `final.gds` and the final netlist `final.v` |
| `abstract/` | abstract LEF and Liberty models at SS, TT and FF, written one corner a session |
| `parasitics/` | `ss.spef`, `tt.spef` and `ff.spef`, extracted one corner a session |
| `constraints/` | the SDC of each mode at each corner, standing alone |
| `timing/` | setup and hold of both modes at SS and FF, the top with its partitions linked flat |

The target reads the final databases as they stand and never reruns a flow
stage. A missing input, or one older than its final database, stops it, and
so does a partition GDS newer than the top's. The project's SDC counts the
port budgets from the mean clock arrival at the port registers, which the
signoff installation computes while the SDC is read. The hand-off SDC holds
that arrival as numbers measured on the final layout at its corner, a `-max`
delay from the mean late arrival and a `-min` delay from the mean early
arrival, with both means in a comment. The kit has one set of extraction
rules, so the three SPEF files of a level hold the same wires.
`make check-liberty-model` compares the bank's SS model with flat timing of
the same netlist and parasitics (every input setup, every register-to-output
arc and the clock insertion) and fails beyond 1 ps; on the second pass's
bank the worst difference was 0.66 ps. `make check-liberty-model-faults`
shows it failing on a model with one arc 25 ps out. On the patch run's
revision A the hand-off was built and the bank's model and flat timing
agree (patch record). Both revisions' hand-offs were built again on the
route-repair run's layouts and again on the input-repeater run's (`make
-j2 handoff REVISION=a|b HANDOFF_THREADS=1`), and `make check-liberty-model`
passed on both (worst difference 0.67 ps; input-repeater record).
