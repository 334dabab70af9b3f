# Rotala-ZRWA

Rotala-ZRWA is the zone random-write area translator of a zoned-namespace SSD
controller. It gives each rewritten sector of a zone's 256 KiB window a DRAM
staging slot, answers lookups of where a sector is staged, and turns a
flushed zone into copy descriptors for the flash write path. It is built on
ASAP7 at 937.5 MHz as a top level with four identical hardened bank
partitions and a merge partition, 30 SRAMs in all, in two revisions (B gives
a 3.648 um strip of the south edge away).

![Routed top level, revision A (flat-setup run)](runs/pictures/zrwa_top-a-final-flat-setup.png)

All five layouts of record sign off by the machine's `signoff` command
(`SIGNOFF PASS`): the bank's sixth build of the hold-and-reset run
(`runs/hold-reset.rst`) and both merges and both tops of the flat-setup
run (`runs/flat-setup.rst`), the merges built with the flow as it now
stands and the tops built again from their physical ECO on the merges'
new views. `runs/signoff.csv` holds their figures. Revision A passes
every one of the project's own checks as well: flat timing across the
hierarchy in both modes at SS and FF (setup +0.4 ps at SS, hold +12.4 ps
at FF), flat clock insertion and skew (core_clk 588.3 ps at SS and
396.1 ps at FF, skew 81.9 and 95.6 ps), the SLVT share, utilization and
channels, and the scan shift and four-state reset simulations. Revision B
passes flat timing (setup +2.9 ps at SS, hold +13.5 ps at FF) and every
other own check but one: its flat clock check misses core_clk insertion
at SS (606.5 ps, limit 600) and skew at FF (103.1 ps, limit 100), its
partitions' clock pins standing about 18 ps later than A's (the open
items), so revision B is **not signed off as a design**.

The run's changes: the physical ECO repeats a partition input where its
slack, with the part of it that its slew costs in flat timing (0.35 ps a
ps of slew), pays for the repeaters (the merge's `fls_tag` and `fls_zone`
inputs, -45.8 ps flat before, are now repeated); its port-register step
reads every corner and moves a register the least that brings it within
40 ps of the mean (revision B's `cpy_ready_seen`, 53.5 ps early at FF,
had failed signoff's port skew by 0.2 ps); the flat check counts the port
budgets from the reference pin that the top's own signoff run chose (in
the flat chip the SDC's helper picks a bank register, 12.7 ps later,
which had read the command inputs at -4.7 ps); merge B's and top B's
final stages come from their physical ECO passes (commit b1a6e3e).
The RTL is frozen (commit 128d48d, six changes since, each with its reason
in the specification's RTL freeze).

## Targets and results

Figures from the full `signoff run` of each layout of record unless the row
says otherwise: "flat-setup" names the flat-setup run (`runs/flat-setup.rst`:
both merges built from their routed clock-tree builds with the flow of
commit b1a6e3e, both tops from their physical ECO with that flow, top A's
final stage from its first pass and top B's from its third), "hold-reset"
the hold-and-reset run (`runs/hold-reset.rst`), whose sixth build of the
bank is the bank of record. `runs/signoff.csv` holds the figures of those
runs. The earlier runs' records hold the figures of the layouts of record
before.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | at least 3,990 | 4,000 | bench `workload` (flat-setup; bank: hold-reset) |
| updates per 1,000 cycles in one bank | at least 495 | 972 (500 on a nearly full bank) | bench `workload` and `near_full` (flat-setup) |
| lookup latency without contention | at most 8 cycles | 8 | bench `workload` (flat-setup) |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 mutants | pass at every level | flat-setup (bank: hold-reset) |
| core clock at SS, setup | 0 ps | bank +2.4 (an output; +3.1 at a register), merge A +8.7, merge B +2.4, top A +6.1, top B +5.5 | flat-setup (bank: hold-reset) |
| hold at SS and FF | 0 ps | bank +1.5 at FF, merge A +19.1, merge B +8.6, top A +12.4, top B +13.5 | flat-setup (bank: hold-reset) |
| clock slew at TT | 60 ps | bank 44.8, merge A 25.2, merge B 33.0, top A 52.6, top B 49.6 | flat-setup (bank: hold-reset) |
| port skew at the port registers | 53.3 ps | top A 43.1 at SS, 47.3 at FF; top B 28.9 at SS, 44.9 at FF; bank 23.8, merge A 24.8, merge B 28.0 at SS | flat-setup (bank: hold-reset) |
| flat insertion, skew | 600 ps, 100 ps | A passes: core_clk 588.3 ps at SS and 396.1 ps at FF, skew 81.9 and 95.6 ps, axi_clk 524.9 ps; B: core_clk 606.5 ps at SS (10 sinks over), 414.0 ps at FF, skew 82.5 ps at SS and 103.1 ps at FF, axi_clk 546.8 ps | `make checks REVISION=a|b`, flat-setup |
| flat setup and hold | 0 ps | pass on both: setup +0.4 ps (A) and +2.9 ps (B) at SS in the functional mode, hold +12.4 and +13.5 ps at FF, every mode and corner | `make checks REVISION=a|b` (A: `make check-flat-timing`), flat-setup |
| static IR drop | 3% per rail: 2% at the top, 1% in a partition | bank 0.63% (VSS), merge A 0.56%, merge B 0.40%, top A 1.72%, top B 1.73% | flat-setup (bank: hold-reset) |
| power on the workload | none | bank 31.37 mW, merge A 6.55 mW, merge B 6.54 mW; chip 137.52 mW (A), 137.49 mW (B), the partitions counted with their own runs | flat-setup (bank: hold-reset) |
| SLVT share | at most 25% of cells | 3.4% (A) and 3.5% (B) of the chip (bank 3.7%; merge 3.3% A, 4.0% B; top 2.3% A, 2.5% B) | `make checks REVISION=a|b`, flat-setup |
| starting utilization | bank 52%, merge 50% (B 54%) | bank 51.6%, merge A 50.2%, merge B 53.7% | `make checks REVISION=a|b`, flat-setup |
| outline area | bank 18,940, merge 4,850, top 119,800 um2 | 18,936.7, 4,811.9 (B 4,491.1), 119,791 | patch |
| DRC, LVS, equivalence | clean | clean at every level (router violations 0 on both tops; DRC 0 in the deck's sampled windows on each top, which signoff draws) | flat-setup (bank: hold-reset) |
| full signoff run | `SIGNOFF PASS` | every level: bank, merge A, merge B, top A, top B | flat-setup (bank: hold-reset) |
| kept pins of revision B | identical west, north, east pins; south order | pass: 228 west, 112 north and 30 east pins alike, 164 south pins in order; fails as it should on a moved pin and a swapped south pair | `make check-kept-pins` (flat-setup) and `make check-kept-pins-faults` (input-repeaters) |

## Open items

Every miss stands in `signoff/pending` with its figure and cause, and the
flat-setup record gives the paths:

- `clock_tree`: revision B's core_clk insertion at SS is 606.5 ps (limit
  600; 10 of 17,037 sinks over, inside bank 3) and its skew at FF 103.1 ps
  (limit 100); skew at SS and FF insertion pass. B's partitions' clock
  pins stand 18 to 19 ps later than A's: the feed trim aims every feed at
  the latest one's first reading (on B a register branch at 548.0 ps,
  against 530.1 ps on A), and B's trunk is later, one of its nets
  (`clknet_trunk_1`) carrying 27.3 fF of wire against 20.6 fF on A on the
  same route shape, routed with default spacing. Revision A passes at both
  corners. Four earlier, different attempts missed this target (the stock
  tree, 1,029.5 ps; the input-repeater run, 723.7 ps; the clock-tree run,
  710.2 ps; the hold-and-reset run, B at 606.5 ps), each with its cause in
  its record. Next: a wider spacing rule on the trunk, and targets that a
  late register branch does not set alone.
- Top B's physical ECO passes before its third measured port registers at
  SS alone; a build from this checkout measures every corner in every
  pass, so it may move `cpy_ready_seen` in its first pass and not its
  third. That build has not been run. Merge B's and top B's final stages
  come from their physical ECO passes (`flow/flow.mk`).
- Top A's second physical ECO pass stopped in its routing check with
  DRT-1231 in the hold-and-reset run, so top A's final stage is built
  from its first pass (`zrwa_top-a.final_from`); the routing check has no
  answer to DRT-1231 yet (the closing guide's, to destroy the nets' wires
  and route again, was not tried).
- The tops' timing ECO databases are the hold-and-reset run's, built on
  the merges' earlier views; make held them in this run, and a build from
  the checkout makes them anew on the new views.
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
simulation passes (flat-setup record). Mutant survivors that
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
rules that the router does not apply against held wires). The bank's and
merge A's final databases come from the timing ECO (`eco`), merge B's and
top A's from the first physical ECO pass and top B's from its third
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
