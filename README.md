# Rotala-ZRWA

Rotala-ZRWA is the zone random-write area translator of a zoned-namespace SSD
controller. It gives each rewritten sector of a zone's 256 KiB window a DRAM
staging slot, answers lookups of where a sector is staged, and turns a
flushed zone into copy descriptors for the flash write path. It is built on
ASAP7 at 937.5 MHz as a top level with four identical hardened bank
partitions and a merge partition, 30 SRAMs in all, in two revisions (B gives
a 3.648 um strip of the south edge away).

![Routed top level, revision A (hold-and-reset run)](runs/pictures/zrwa_top-a-final-hold-reset.png)

All five layouts of the hold-and-reset run (`runs/hold-reset.rst`) sign
off by the machine's `signoff` command (`SIGNOFF PASS`), with clock trees
built to the specification's clock budget: the bank's sixth build, both
merges' third builds of the clock-tree run (`runs/clock-trees.rst`), and
both tops built from their floorplan on them, so every level of revision
A and of revision B passes its full signoff run. These are the layouts of
record, and `runs/signoff.csv` holds their figures. The design as a whole
is **not signed off**: flat timing across the hierarchy misses setup at
SS in the functional mode (revision A -45.8 ps, from the spine's
`granted[1]` register into the merge's `u_table.start_tag` and
`start_zone` registers; revision B: see the open items), while every hold
check and every other mode and corner passes. The flat clock check passes
on A at both corners (core_clk insertion 588.3 ps at SS and 396.0 ps at
FF, skew 82.1 and 95.7 ps; axi_clk 524.9 ps), the first time it has.

The run's changes: the bank's patch stage gives the SRAMs' clock pins 40
ps more hold in its repair (commit 8d3da36) and puts a buffer after each
new delay cell whose net spans more than 60 um (d6204ec: a trial without
it failed signoff's slew check on 54 pins); the timing ECO swaps flavours
on every endpoint under 3 ps of hold (39f6642); the timing ECO's feed
trim keeps its first targets (1fd66ec), so the banks' clock pins came
within 4 ps of each other; and the partitions' five reset pins get an
inverter of their own beside the top's reset register (b02654d), which
took out the reset path that failed the clock-tree run's top A by 59.4
ps. Top A's second physical ECO pass stopped in its routing check with
DRT-1231 (a pin without an access point), and its final stage is built
from the first pass, as `flow/flow.mk` now sets for top A (the open
items).
The RTL is frozen (commit 128d48d, six changes since, each with its reason
in the specification's RTL freeze).

## Targets and results

Figures from the full `signoff run` of each layout of record unless the row
says otherwise: "hold-reset" names the hold-and-reset run
(`runs/hold-reset.rst`: the bank's sixth build with the flow of commit
39f6642, both tops from their floorplan with the flow of commit 39f6642
and top A's final stage from its first physical ECO pass), "clock-trees"
the clock-tree run (`runs/clock-trees.rst`), whose third builds of the
merges (flow of commit d936109 and the commits that its record names)
are the merges of record; their full runs were repeated in the
hold-and-reset run with `--record`. `runs/signoff.csv` holds the figures
of those runs. The earlier runs' records (patch, response-path,
physical-ECO, route-repair, input-repeaters) hold the figures of the
layouts of record before.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | at least 3,990 | 4,000 | bench `workload` (hold-reset, every level) |
| updates per 1,000 cycles in one bank | at least 495 | 972 (500 on a nearly full bank) | bench `workload` and `near_full` (hold-reset) |
| lookup latency without contention | at most 8 cycles | 8 | bench `workload` (hold-reset) |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 mutants | pass at every level | hold-reset |
| core clock at SS, setup | 0 ps | bank +2.4 (an output; +3.1 at a register), merge A +5.8, merge B +1.1, top A +6.1, top B +4.7 | hold-reset (merges: clock-trees) |
| hold at SS and FF | 0 ps | bank +1.5 at FF, merge A +19.0, merge B +9.5, top A +12.4, top B +14.3 | hold-reset (merges: clock-trees) |
| clock slew at TT | 60 ps | bank 44.8, merge A 25.4, merge B 33.1, top A 52.6, top B 49.6 | hold-reset (merges: clock-trees) |
| port skew at the port registers | 53.3 ps | top A 43.2 at SS, 47.2 at FF; top B 28.4 at SS, 50.1 at FF; bank 23.8, merge A 25.2, merge B 27.7 at SS | hold-reset (merges: clock-trees) |
| flat insertion, skew | 600 ps, 100 ps | A passes: core_clk 588.3 ps at SS and 396.0 ps at FF, skew 82.1 and 95.7 ps, axi_clk 524.9 ps; B: core_clk 606.5 ps at SS (7 sinks over), 409.8 ps at FF, skew 82.2 and 99.0 ps, axi_clk 546.9 ps | `make checks REVISION=a|b`, hold-reset |
| flat setup and hold | 0 ps | setup -45.8 ps (A) and -43.0 ps (B) at SS in the functional mode, from `u_spine.granted[1]` into the merge's `u_table.start_tag` and `start_zone`; every other mode and corner and all hold met (hold at FF +12.4 and +13.9 ps) | `make checks REVISION=a|b`, hold-reset |
| static IR drop | 3% per rail: 2% at the top, 1% in a partition | bank 0.63% (VSS), merge A 0.56%, merge B 0.40%, top A 1.72%, top B 1.73% | hold-reset (merges: clock-trees) |
| power on the workload | none | bank 31.37 mW, merge A 6.55 mW, merge B 6.54 mW; chip 137.52 mW (A), 137.49 mW (B), the partitions counted with their own runs | hold-reset (merges: clock-trees) |
| SLVT share | at most 25% of cells | 3.4% (A) and 3.5% (B) of the chip (bank 3.7%; merge 3.4% A, 4.1% B; top 2.3% A, 2.6% B) | `make checks REVISION=a|b`, hold-reset |
| starting utilization | bank 52%, merge 50% (B 54%) | bank 51.6%, merge A 50.2%, merge B 53.7% | `make checks REVISION=a|b`, hold-reset |
| outline area | bank 18,940, merge 4,850, top 119,800 um2 | 18,936.7, 4,811.9 (B 4,491.1), 119,791 | patch |
| DRC, LVS, equivalence | clean | clean at every level (router violations 0 on both tops; DRC 0 in the deck's 242 sampled windows of 1,210 on each top, which signoff draws) | hold-reset (merges: clock-trees) |
| full signoff run | `SIGNOFF PASS` | every level: bank, merge A, merge B, top A, top B | hold-reset (merges: clock-trees) |
| kept pins of revision B | identical west, north, east pins; south order | pass: 228 west, 112 north and 30 east pins alike, 164 south pins in order; fails as it should on a moved pin and a swapped south pair | `make check-kept-pins` (hold-reset) and `make check-kept-pins-faults` (input-repeaters) |

## Open items

Every miss stands in `signoff/pending` with its figure and cause, and the
hold-and-reset record gives the paths:

- `flat_timing`: setup at SS in the functional mode, -45.8 ps on
  revision A and -43.0 ps on B, in both from the spine's `granted[1]`
  register through the top into the merge's `u_table.start_tag` and
  `start_zone` registers. The top's last gate before the merge's pin
  gives it 254.7 ps of slew, and the hold delay cell right behind the pin
  inside the merge takes 239.8 ps with it; the top's signoff run, which
  reads the merge as its timing view, meets the path, and the physical
  ECO repeats only partition inputs whose slack is short in the top's own
  timing. Every hold check, and every other mode and corner, passes on
  both revisions. Next: repeat such inputs by their slew alone, or judge
  them on the partition's own netlist.
- `clock_tree`: revision B's core_clk insertion at SS is 606.5 ps (limit
  600; 7 of 17,037 sinks over, inside bank 3), its banks' pins standing
  about 18 ps later than A's; skew (82.2 ps at SS, 99.0 ps at FF) and FF
  insertion pass. Revision A passes at both corners (588.3 ps, skew 82.1
  and 95.7 ps). Three earlier, different attempts missed this target
  (the stock tree, 1,029.5 ps; the input-repeater run, 723.7 ps; the
  clock-tree run, 710.2 ps), each with its cause in its record; this run
  is the fourth, and B's best figure is the one above.
- Top A's second physical ECO pass stopped in its routing check with
  DRT-1231 (the scan enable pin of `u_order_queue.g_entry[8].data[16]`
  without an access point after the pass moved cells), so its final stage
  was built from the first pass, and `flow/flow.mk` now builds top A's
  final stage from the first pass (`zrwa_top-a.final_from`). The routing
  check has no answer to DRT-1231 yet (the closing guide's, to destroy
  the nets' wires and route again, was not tried).
- The merges of record are the clock-tree run's third builds, made before
  the patch stage's SRAM margin (commit 8d3da36), its delay-cell buffers
  (d6204ec) and the timing ECO's hold margin (39f6642): a build from this
  checkout makes them anew with those, and that build has not been run.
- No `make signoff` has run from a clean checkout end to end: the levels
  took about 1.5 hours (the bank from its patch stage) and 4 hours (the
  tops from their floorplan, side by side) here, with signoff about 50
  minutes, and a whole build from synthesis is longer than one working
  session. It builds the partitions side by side and then the tops side
  by side, and a run that a session's end stops goes on in the next
  checkout of the same commits (`flow/restore_dates.py`). `signoff run
  --release` was not run (it admits no open item, and the ones above are
  open), and no release has been made.

The scan shift simulation passes through every chain of all three levels
of both revisions on the layouts of record, and the four-state reset
simulation passes on the RTL (hold-and-reset record). Mutant survivors that
still want a test, and those that no port test reaches, are listed in
`tb/README.rst`. `tb/pending` is empty.

## RTL freeze

The RTL is frozen at commit 128d48d (the specification, section RTL
freeze). From then on a change to the RTL needs a reason from a report, a
review finding or a failing test, named in its commit. Six changes have
been made since: the spine's flush-start selection is registered (a
-180.6 ps bank-to-bank path in flat timing), the bank's drain loads its
insert fields into one register set (setup -109.3 ps at signoff), the
spine ORs and registers the walk data per side of the merge (top global
routing short of tracks over the merge), each return queue's release
comes from its own copies of the response side's valid and ready history
(the placed top's response path, -35.9 ps, to +10.3 ps), each return queue
reads its head and next entries by the registered head and lets the release
pick one (the response path, -133.9 ps in the patch run's signoff of top A;
a miter with the registers cut shows the queue's function unchanged), and
the response side keeps `done_next` as a net of its own (rsp_ready into the
completion flags, -156.7 ps placed, to +10.2 ps).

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
report, the floorplan and scan check and its planted faults, and runs
`signoff run --early` on the placed bank and on the synthesized merge and
top.

`make signoff` builds every level of both revisions from the checkout to
GDS, writes the partitions' views one corner a session, runs the full
`signoff run` on each level (the bank, the merge and the top of each
revision, partitions first) and then the project's own checks of each
revision (`make checks simchecks REVISION=a|b`) and the kept-pin check. Every
step runs even when an earlier one fails, and the target fails if any did.
The three partitions build side by side, then the two tops side by side
(`FLOW_THREADS` threads each). The target first dates every tracked file by
its last commit (`flow/restore_dates.py`), so that a run stopped by the end
of a working session goes on in a later checkout of the same commits with
the build folder kept: make keeps each stage made since and makes again
only what a later commit changed.
The closure, patch and later runs built their layouts stage by stage from
the build cache and ran these steps one at a time (`runs/closure.rst`,
`runs/patch.rst`, `runs/route-repair.rst`); no single `make signoff` from a clean checkout has run
end to end. The stages can be run one at a time:

    make synth|floorplan|place|timing|cts|grt|route|patch|eco|fix|fix2|fix3|fix4|final|gds|abstract LEVEL=zrwa_bank|zrwa_merge|zrwa_top REVISION=a|b

At the top, `fix` and `fix2` are the two passes of the physical ECO
(`flow/fix.tcl`; `fix3` to `fix6` are further passes of the same stage,
which take a database that an earlier version of it built on through the
current one): repairs on the routed and extracted database
(tie cells beside constant outputs, clock leaves split where the wire makes
the slew, with the new buffer beside the leaf buffer, port registers moved
towards the mean clock arrival, repeaters in front of partition inputs that
the top drives with a slow edge, slew, setup and hold), then only the
changed nets routed again with every other routed net held
(`flow/fix_route.sh`, `flow/hold_wires.py`), and last the detailed
router's own check and repair of the whole database, which reroutes only
the nets at its markers (`flow/fix_clean.tcl`; it applies the spacing
rules that the router does not apply against held wires). The partitions'
final databases come from the timing ECO (`eco`).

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
