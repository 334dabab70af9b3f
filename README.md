# Rotala-ZRWA

Rotala-ZRWA is the zone random-write area translator of a zoned-namespace SSD
controller. It gives each rewritten sector of a zone's 256 KiB window a DRAM
staging slot, answers lookups of where a sector is staged, and turns a
flushed zone into copy descriptors for the flash write path. It is built on
ASAP7 at 937.5 MHz as a top level with four identical hardened bank
partitions and a merge partition, 30 SRAMs in all, in two revisions (B gives
a 3.648 um strip of the south edge away).

![Routed top level, revision A (input-repeater run)](runs/pictures/zrwa_top-a-final-input-repeaters.png)

All five layouts sign off by the machine's `signoff` command
(`SIGNOFF PASS`): the bank and the merges of both revisions (patch run) and
both tops (input-repeater run, `runs/input-repeaters.rst`), so every level
of revision A and of revision B passes its full signoff run. The design as
a whole is **not signed off**: two of the project's own checks fail.
Flat timing across the hierarchy misses setup at SS by 3.6 ps on revision
A (four endpoints, an input port through the top into the merge) and by
14.4 ps on B (input ports into the command input's skid registers, and
5.8 ps through a partition pin), with hold -0.6 ps at FF inside bank 3 on
B; the flat clock check reads 723.7 ps (A) and 675.8 ps (B)
of core_clk insertion at SS (limit 600 ps), and a skew of 128.8 ps on A
(limit 100 ps; B's 92.7 ps passes at SS, and its 100.9 ps at FF misses
by 0.9 ps). Both stand in `signoff/pending` with their causes.
The input-repeater run took the tops through further passes of the
physical ECO: repeaters in front of partition inputs that the top drove
with slow edges, which the partitions' timing views do not see, a 30 ps
margin on paths into the partitions in the stage's repairs, and the
buffers that split a clock leaf hung beside the leaf buffer rather than
behind it. Flat setup went from -30.4 to -3.6 ps on A and from -81.3 to
-14.4 ps on B, and B's flat skew at SS from 138.2 to 92.7 ps.
The RTL is frozen (commit 128d48d, six changes since, each with its reason
in the specification's RTL freeze).

The clock-tree run (`runs/clock-trees.rst`) builds the clock trees to the
specification's budget: a partition's tree level by level with every sink
four cells from the pin and its leaves balanced by delay cells, and at the
top a trunk stage every 80 um with the top's flip-flops on branches that
hang from rib buffers beside the trunk (commit d936109). Both merges were
built again with it and pass their full signoff runs. The bank, built again
with it, fails its full signoff run on hold alone: -10.0 ps at FF at one
SRAM write-data pin, which the patch stage's hold repair had read on ideal
wires (commit 8d3da36 gives SRAM inputs 40 ps more there; a trial took the
pin out), and -1.0 to -0.4 ps on three inputs. Top A, built from its
floorplan on those partitions' views, fails its full run on one setup path
(-59.4 ps, the reset register beside bank 0 out to its output inverter in
the middle of the die and back into bank 0; -26.3 ps after a third physical
ECO pass) and on the bank's verdict; everything else passes. Its flat clock
check passes at FF (412.5 ps, skew 82.1 ps) and fails at SS (710.2 ps, skew
168.8 ps): the timing ECO's feed trim aimed every partition feed at the
latest one (fixed in commit 1fd66ec, whose trial on top A's patch database
kept the banks' pins within 8.2 ps of each other), and the feeds' delay
chains grow more than wire from FF to SS. Top B was built to global routing
only. The layouts of record, and every figure in the table below, are still
those of the patch run's partitions and the input-repeater run's tops,
which a build from this checkout no longer makes: the build cache holds the
clock-tree run's partitions and top A.

## Targets and results

Figures from the full `signoff run` of each level in the patch run unless the
row says otherwise; "patch" names that run (`runs/patch.rst`),
"response-path" the run after it (`runs/response.rst`), which rebuilt both
tops from synthesis with the flow of commit 4c858db and the RTL of commit
2e70ded on the patch run's partitions, and "physical-ECO" the run after
that (`runs/physical-eco.rst`), which took both tops from the
response-path run's timing ECO through the flow's `fix` and `fix2` stages
(commits 7b42e42 to 2250af6), and "route-repair" the run after that
(`runs/route-repair.rst`), which took both tops through that stage again
with the router's repair step and the port-register changes (commits
61cc18c and 0562832), and "input-repeaters" the run after that
(`runs/input-repeaters.rst`), which took both tops from the route-repair
run's second pass through further passes of the stage (commit 6c02ffd and
the versions before it that the record names; A's layout from its fifth
pass, B's from its fourth). `runs/signoff.csv` holds the figures
of the full run of each layout of record (the clock-tree run's runs are in
its record). The patch run's partition layouts were
built with the flow of commit 8ee0573 (the bank's patch stage with the setup
margin of commit f823edd, 5 ps; the record names each).

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | at least 3,990 | 4,000 | bench `workload` (patch, every level) |
| updates per 1,000 cycles in one bank | at least 495 | 972 (500 on a nearly full bank) | bench `workload` and `near_full` (patch) |
| lookup latency without contention | at most 8 cycles | 8 | bench `workload` (patch) |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 mutants | pass at every level | patch |
| core clock at SS, setup | 0 ps | bank +3.1, merge A +8.5, merge B +1.7 (patch); top A +4.6, top B +7.3 | patch; input-repeaters for the tops |
| hold at SS and FF | 0 ps | bank +0.2 at FF, merge A +5.8, merge B +10.7 (patch); top A +9.0, top B +13.2 | patch; input-repeaters for the tops |
| clock slew at TT | 60 ps | bank 45.9, merge A 31.3, merge B 35.7 (patch); top A 51.8, top B 48.5 | patch; input-repeaters for the tops |
| port skew at the port registers | 53.3 ps | top A 41.8, top B 49.4 | input-repeaters |
| flat insertion, skew | 600 ps, 100 ps | core_clk insertion 723.7 ps (A) and 675.8 ps (B) at SS, skew 128.8 and 92.7 ps at SS (B passes), 108.2 and 100.9 ps at FF; FF insertion 480.1 and 451.6 ps; axi_clk 640.8 and 607.0 ps at SS | `make checks REVISION=a|b`, input-repeaters |
| flat setup and hold | 0 ps | A: setup -3.6 ps at SS (func; four endpoints, `cpy_ready` into the merge's `cpy_data`), every other mode and corner and all hold met; B: setup -14.4 ps at SS (func; `cmd_data` inputs into `u_command_input.skid_data`, whose budgets flat timing counts from 616.6 ps; -5.8 ps into bank 3's `head_valid`), hold -0.6 ps at FF (func, inside bank 3, as before), both shift corners met | `make checks REVISION=a|b`, input-repeaters |
| static IR drop | 3% per rail (1% in a partition) | bank 0.60%, merge A 0.37%, merge B 0.37% (patch); top A 1.72%, top B 1.73% | patch; input-repeaters for the tops |
| power on the workload | none | bank 31.3 mW, merge A 6.52 mW, merge B 6.55 mW (patch); chip 137.27 mW (A), 137.28 mW (B), the partitions counted with their own runs | patch; input-repeaters for the chip |
| SLVT share | at most 25% of cells | 3.6% of the chip on both revisions (bank 3.6%; merge 3.5% A, 4.4% B; top 3.3% A, 3.2% B) | `make checks REVISION=a|b`, input-repeaters |
| starting utilization | bank 52%, merge 50% (B 54%) | bank 51.6%, merge A 50.2%, merge B 53.7% | `make checks REVISION=a|b`, route-repair |
| outline area | bank 18,940, merge 4,850, top 119,800 um2 | 18,936.7, 4,811.9 (B 4,491.1), 119,791 | patch |
| DRC, LVS, equivalence | clean | clean at every level: bank and both merges (patch), both tops (router violations 0, DRC 0 in the deck's 242 sampled windows of 1,210, which signoff draws) | patch; input-repeaters for the tops |
| full signoff run | `SIGNOFF PASS` | every level: bank, merge A, merge B (patch), top A, top B (input-repeaters) | patch; input-repeaters |
| kept pins of revision B | identical west, north, east pins; south order | pass: 228 west, 112 north and 30 east pins alike, 164 south pins in order; fails as it should on a moved pin and a swapped south pair | `make check-kept-pins` and `make check-kept-pins-faults`, input-repeaters |

## Open items

Every miss stands in `signoff/pending` with its figure and cause, and the
input-repeater record gives the paths:

- `flat_timing`: setup at SS in the functional mode, -3.6 ps on revision A
  (four endpoints: the input port `cpy_ready` through the top into the
  merge's `cpy_data`, behind a repeater 3.8 um from its driver that the
  stage as it now stands neither places nor keeps; the sixth pass that took
  it out stopped with signal 11 inside `repair_timing` and was not run
  again) and -14.4 ps on B (the `cmd_data` inputs into the command input's
  skid registers, through hold buffers; and -5.8 ps from
  `command_data[125]` into bank 3's `head_valid`), with hold -0.6 ps at FF
  inside bank 3 on B, which the
  bank's own run meets by +0.2 ps. The worst of these are port paths: the
  flat check counts their budgets from the reference that the SDC finds in
  the flat netlist, whose port registers include the partitions' own,
  644.8 ps (A) and 616.6 ps (B) at SS, where the tops' signoff runs count
  from their port registers' mean, 599.6 and 567.4 ps; the hand-off's
  flat timing summary, whose stand-alone SDC counts from those means, reads
  A at +1.7 ps and B at -5.8 ps (bank 3's `head_valid`). The partitions'
  input slews, which the
  route-repair run's misses came from, are now repeated where the slack
  allows, and what is left is within the 5% derate of the clock trees'
  insertion (about 30 ps a side at 600 ps). Every other mode and corner
  passes.
- `clock_tree`: core_clk insertion 723.7 ps (A) and 675.8 ps (B) at SS
  (limit 600), skew 128.8 ps (A) at SS, and 108.2 ps (A) and 100.9 ps (B)
  at FF (limit 100; B's 92.7 ps at SS passes); axi_clk 640.8 and 607.0 ps.
  The banks' own sinks alone reach 703.7 ps (A) and 675.0 ps (B): their
  pins at about 340 to 380 ps behind a trunk of nine BUFx16f stages, and
  the bank's own tree adds 251 to 322 ps in flat timing. Trials at the
  clock tree stage (input-repeater record) brought the trunk's end 30 ps
  earlier with a stage every 80 um, and the bank's tree 14.5 ps earlier on
  average with its clock gates sized for their load. The clock-tree run
  rebuilt both trees (its record): the bank's tree at the clock tree stage
  now reads 225.0 to 253.4 ps at SS (258.8 to 322.9 ps before), and a trial
  of the top's clock tree stage put the banks' pins at 270.8 to 286.7 ps
  and the top's flip-flops at 464.3 to 531.6 ps; the merges so built sign
  off, the bank not yet. Top A built on them reads 710.2 ps and a skew of
  168.8 ps at SS, and passes at FF (412.5 ps, 82.1 ps): its partitions'
  pins stand at 351.1 to 450.4 ps at SS after the timing ECO's feed trim
  aimed every feed at the latest one, and the trunk's end came 79.7 ps
  later routed than at its clock tree stage (the clock-tree record). Its
  flat timing misses setup by 96.6 ps at SS on the reset register's
  path into bank 0, and hold by 10.0 ps at FF on the banks' SRAM write
  data. The figures above stand for the layouts of record.
- Revision B's port skew passes with 3.9 ps to spare (49.4 ps against
  53.3 ps), the least margin of any signoff figure.
- No `make signoff` has run from a clean checkout end to end: at this
  machine's speed it took about 9 to 10 hours with the levels built one
  after another (bank about 3.5 hours, each top about 5 hours after it,
  signoff about 1 hour), longer than one working session here. It now
  builds the partitions side by side and then the tops side by side, and a
  run that a session's end stops goes on in the next checkout of the same
  commits (`flow/restore_dates.py`); the bank's global routing took 13
  minutes in the clock-tree run against 54 before. Neither has been tried
  as a whole. `signoff run --release` was not run (it admits no
  open item, and the two above are open), and no release has been made.

The four-state reset simulation passes on the RTL. Mutant survivors that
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
