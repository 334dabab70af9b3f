# Rotala-ZRWA

Rotala-ZRWA is the zone random-write area translator of a zoned-namespace SSD
controller. It gives each rewritten sector of a zone's 256 KiB window a DRAM
staging slot, answers lookups of where a sector is staged, and turns a
flushed zone into copy descriptors for the flash write path. It is built on
ASAP7 at 937.5 MHz as a top level with four identical hardened bank
partitions and a merge partition, 30 SRAMs in all, in two revisions (B gives
a 3.648 um strip of the south edge away).

![Placed top level, revision A](runs/pictures/zrwa_top-a-place.png)

The design is **not signed off**. Every level has full-size RTL, frozen at
commit 128d48d, a passing bench with coverage and mutants in CI, and a
placed database on its floorplan. The first full pass took the merge
partition to GDS with a full `signoff run` that is open on one item (slew 1.4
ps over on 12 pins), and the bank to GDS with a full run that fails setup,
hold, slew and IR drop; the top did not get through global routing (the
first full pass record says why).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| lookups per 1,000 cycles | at least 3,990 | 4,000 | bench `workload`, 32dbb91 |
| updates per 1,000 cycles in one bank | at least 495 | 972 (500 on a nearly full bank) | bench `workload` and `near_full`, 32dbb91 |
| lookup latency without contention | at most 8 cycles | 8 | bench `workload`, 32dbb91 |
| coverage of lines and branches | 90% | top 99.7% and 99.4%, bank 99.3% and 98.7%, merge 100% and 99.4% | `signoff --only coverage`, 32dbb91 |
| mutants caught | 85% of 30, 70% of 20 | top 27/30 and 16/20, bank 29/30 and 17/20, merge 27/30 and 19/20 | `signoff --only mutants`, 32dbb91 |
| core clock at SS, placed | within about 5% | WNS -1.0 ps top, -10.9 ps bank, -4.4 ps merge | top placed timing, 7680fd3 |
| core clock at SS, signed off | 0 ps | merge +3.2 ps; bank -109.3 ps; top not routed | first full pass, a82a0fb |
| hold at SS and FF | 0 ps | merge +3.5 ps; bank -62.0 ps | first full pass |
| insertion delay, skew (flat) | 600 ps, 100 ps | 889.9 ps, 258.6 ps at the clock-tree stage | first full pass |
| static IR drop | 3% per rail (1% in a partition) | merge 0.36%, bank 2.79% (VSS) | first full pass |
| power on the workload | none | merge 6.53 mW, bank 31.5 mW | first full pass |
| SLVT share | at most 25% of cells | 2.9% bank, 3.1% merge, 2.0% top | `make check-shares` on placed databases |
| starting utilization | bank 52%, merge 50% | 52.1% bank, 50.3% merge | `make check-shares` |
| DRC, LVS, equivalence, gate simulation | clean | merge and bank clean; top not run | first full pass |

## Open items

Every miss stands in `signoff/pending` with its figure:

- `zrwa_merge:electrical:slew/func/SS` and `/shift/SS`: 12 pins at 321.4 ps
  against 320 ps.
- `flat_timing`: at the clock-tree stage, -180.6 ps setup between banks
  through the spine's flush-start round-robin, and hold misses of up to
  -130.9 ps.
- `clock_tree`: 889.9 ps insertion and 258.6 ps skew, because the top's tree
  puts its own registers late.
- `zrwa_bank:slack:*`: -109.3 ps on the drain path into the insert
  registers, an RTL change (the open candidate of the RTL freeze), and
  -62.0 ps of hold on scan paths at FF.
- `zrwa_bank:electrical:*`, `zrwa_bank:clocks:*`: slew on 251 pins (worst
  529.7 ps) and 1.9 ps of clock slew over on one pin.
- `zrwa_bank:ir:drop/VSS`: 2.79% against the partition's 1%.
- `zrwa_top_layout`: the top's global routing overflows where the
  partitions' abstracts obstruct their own pin cells, and in the spine over
  the merge.

`tb/pending` is empty. The scan shift simulation and the four-state reset
simulation pass.

## RTL freeze

The RTL is frozen at commit 128d48d (the specification, section RTL
freeze). From then on a change to the RTL needs a reason from a report, a
review finding or a failing test, named in its commit. One change has been
made since: the spine's flush-start selection is registered, for the
-180.6 ps bank-to-bank path of the flat timing check.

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

`make signoff` builds every level of revision A from the checkout to GDS,
writes the partitions' views one corner a session and runs the full
`signoff run` on each level. The stages can be run one at a time:

    make synth|floorplan|place|timing|cts|grt|route|eco|final|gds|abstract LEVEL=zrwa_bank|zrwa_merge|zrwa_top REVISION=a|b

`make checks` runs the flat timing, clock and shares checks on the signoff
runs' layouts and parasitics, and `make simchecks` the scan shift and reset
simulations; `make check-checks-faults` and `make simchecks-faults` show each
of them failing on a planted fault. `make model` runs the Murphi models, and
`python3 model/gen_cases.py` rewrites the bench's case files.
