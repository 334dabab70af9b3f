# Rotala-ZRWA

Rotala-ZRWA is the zone random-write area translator of a zoned-namespace SSD
controller. It gives each rewritten sector of a zone's 256 KiB window a DRAM
staging slot, answers lookups of where a sector is staged, and turns a
flushed zone into copy descriptors for the flash write path. It is built on
ASAP7 at 937.5 MHz as a top level with four identical hardened bank
partitions and a merge partition, 30 SRAMs in all, in two revisions (B gives
a 3.648 um strip of the south edge away).

![Routed top level, revision A (rewrite-rate run)](runs/pictures/zrwa_top-a-final-rewrite-rate.png)

The RTL was last mended for a failing test of the bench (the rewrite-rate
run, `runs/rewrite-rate.rst`): a bank whose prefetch queue runs empty now
serves a rewrite of a staged sector in place, so a bank with one or two
free slots takes one rewrite every two cycles (499 per 1,000 cycles at
every free count from 8 down to 1, against 200 with one free slot and 400
with two before). The bank's outline was made 1.92 um lower so that its
placement starts at the specification's 52%, and the bank and both tops
were laid out again on it. The merges are the RTL-repair run's layouts,
signed off again. All five layouts sign off by the machine's `signoff` command
(`SIGNOFF PASS`), and `runs/signoff.csv` holds their figures. Both
revisions pass the project's own checks but two: flat clock insertion at
SS (core_clk 623.4 ps on A and 601.7 ps on B, against 600 ps, at the banks'
gated in-flight entry registers) and revision B's flat setup (-1.1 ps at
one endpoint). The bank's starting utilization, which missed in the RTL-repair run,
now passes (52.0%). The design is therefore **not signed off** (the open
items).

## Targets and results

Figures from the full `signoff run` of each layout of record, all of the
rewrite-rate run (`runs/rewrite-rate.rst`), unless the row says otherwise.
`runs/signoff.csv` holds the figures of those runs, and the earlier runs'
records hold the figures of the layouts built from earlier RTL or outlines.

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | at least 3,990 | 4,000 | bench `workload` |
| updates per 1,000 cycles in one bank | at least 495 | 971 from an empty bank, 499 with 8 to 1 free slots (the slowest 1,000 cycles of all), 500 on a full bank | bench `workload`, `near_full` and `full_bank` |
| lookup latency without contention | at most 8 cycles | 8 | bench `workload` |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 mutants | pass at every level (mutants: bank 93.3% and 75%, merge 90% and 95%, top 90% and 80%) | `make function` |
| core clock at SS, setup | 0 ps | bank +6.9, merge A +6.4, merge B +1.7, top A +4.4, top B +9.7 | |
| hold at SS and FF | 0 ps | bank +14.0, merge A +19.7, merge B +6.9, top A +18.1, top B +14.1 | |
| clock slew at TT | 60 ps | bank 48.9, merge A 25.0, merge B 34.9, top A 46.3, top B 52.6 | |
| port skew at the port registers | 53.3 ps | bank 14.2, merge A 24.7, merge B 28.5, top A 35.3, top B 39.1 (largest over the corners) | |
| flat insertion, skew | 600 ps, 100 ps | **A misses: core_clk 623.4 ps at SS** (405.6 ps at FF), skew 89.6 and 80.1 ps, axi_clk 558.7 ps; **B misses: core_clk 601.7 ps at SS** (391.3 ps at FF), skew 87.4 and 83.3 ps, axi_clk 533.5 ps | `make checks REVISION=a|b` |
| flat setup and hold | 0 ps | A passes: setup +4.4 ps at SS in the functional mode, hold +14.7 ps at FF, every mode and corner; **B misses setup by 1.1 ps at SS** (one endpoint), hold +9.9 ps at SS | `make checks REVISION=a|b` |
| static IR drop | 3% per rail: 2% at the top, 1% in a partition | bank 0.83%, merge A 0.55%, merge B 0.39%, top A 1.72%, top B 1.80% | |
| power on the workload | none | bank 31.42 mW, merge A 6.55 mW, merge B 6.54 mW; chip 137.74 mW (A), 137.66 mW (B), the partitions counted with their own runs | |
| SLVT share | at most 25% of cells | 3.9% of the chip on each revision (A: bank 4.1%, merge A 3.8%, top A 3.0%) | `make checks REVISION=a|b` |
| starting utilization | bank 52%, merge 50% (B 54%) | bank 52.0%, merge A 50.2%, merge B 53.7% | `make checks REVISION=a|b` |
| outline area | bank 18,940, merge 4,850, top 119,800 um2 | 18,690.5, 4,811.9 (B 4,491.1), 119,791 | |
| DRC, LVS, equivalence | clean | clean at every level (DRC 0 in the deck's sampled windows on each top, which signoff draws) | |
| full signoff run | `SIGNOFF PASS` | every level: bank, merge A, merge B, top A, top B | |
| kept pins of revision B | identical west, north, east pins; south order | pass: 228 west, 112 north and 30 east pins alike, 164 south pins in order | `make check-kept-pins`; `make check-kept-pins-faults` (input-repeater run) |

## Open items

Every miss stands in `signoff/pending` with its figure and cause, and the
rewrite-rate record gives the paths:

- `clock_tree`: flat core_clk insertion at SS is 623.4 ps on revision A and
  601.7 ps on B, against 600 ps. Every sink over the limit is an in-flight
  entry register of a bank behind its entry's clock gate; the bank laid out
  again on its smaller outline brings those gated branches later than the
  RTL-repair run's bank did (574.3 ps at most). A bank tree that brings them
  earlier needs a new bank layout and both tops again.
- `flat_timing`: revision B's flat setup at SS is -1.1 ps at one endpoint,
  `command_data[55]` into bank 2's `head_valid` through the hold buffer
  that the bank's flow put on its `req_valid` input; the top's own signoff
  run, on the bank's timing view, meets the pin. Revision A passes.
- The design is therefore **not signed off**: the machine's signoff passes
  at every level, but two of the project's own flat checks miss.
- This run built the bank and both tops from synthesis stage by stage, not
  as one `make signoff`; the bank's physical ECO ran at 4 threads and the
  rest of the bank and the tops at 6, and the detailed router's result
  depends on the count, so a `make signoff` at one `FLOW_THREADS` may not
  repeat these layouts exactly. `signoff run --release` was not run (it
  admits no open item), and no release has been made.
- The hand-off views (`make handoff`) were not built again for these
  layouts, and the integration notes' figures that name earlier runs stay
  as they were.
- A weakness found by reading the merge, not by a failing test: its
  round-robin cleanup pick masks an entry while that entry's bank is
  cleaning, so the pointer can pass it. If completions of the same bank
  keep arriving, a waiting cleanup can be overtaken again and again; the
  interface document bounds the FLUSH_DONE wait only while no later
  completion of that bank is taken.

The physical ECO's further passes `fix3` to `fix6` are stage targets that
no final stage uses now; they stay in `flow/flow.mk` for a layout that
needs them. Top B's layout of the RTL-repair run came from `fix3` (commit
b0b4ecc).

The scan shift simulation passes through every chain of all three levels
of revision A, and of revision B; the four-state reset simulation passes on
the current RTL. Mutant survivors that still want a test, and those that
no port test reaches, are listed in `tb/README.rst`. `tb/pending` is
empty.

## RTL freeze

The RTL is frozen at commit 128d48d (the specification, section RTL
freeze). From then on a change to the RTL needs a reason from a report, a
review finding or a failing test, named in its commit. Nine changes have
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
completion flags, -156.7 ps placed, to +10.2 ps). The last two are repairs
for failing tests of the bench (RTL-repair run): the AXI4-Lite slave acts on
a write or read only at an edge where its valids and readies are all high
(an AXI reset that withdrew a `CLEAR` write still cleared the counters;
commit 30d8073), and an in-place UPDATE writes its table word back in the
cycle after its read instead of entering the in-flight table (a full bank
took one rewrite every five cycles; commit bbb3cd7). The ninth mends a
failing test of the bench as well (rewrite-rate run): an UPDATE that finds
the prefetch queue empty reads its sector's bit in the sector-valid
bitmap and, if the sector is staged and not in flight, is served in place
(a bank with one free slot took one rewrite every five cycles, with two
free slots two; commits 6807ad7 and 7532c9a).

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
The rewrite-rate run built the bank and both tops from synthesis stage by
stage and ran these steps one at a time (`runs/rewrite-rate.rst`); no
single `make signoff` from a clean checkout has run end to end. The stages can be
run one at a time:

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
rules that the router does not apply against held wires). Merge A's final
database comes from the timing ECO (`eco`), merge B's from the first
physical ECO pass, and the bank's and both tops' from the second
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
