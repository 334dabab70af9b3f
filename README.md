# Rotala-ZRWA

Rotala-ZRWA is the zone random-write area translator of a zoned-namespace SSD
controller. It gives each rewritten sector of a zone's 256 KiB window a DRAM
staging slot, answers lookups of where a sector is staged, and turns a
flushed zone into copy descriptors for the flash write path. It is built on
ASAP7 at 937.5 MHz as a top level with four identical hardened bank
partitions and a merge partition, 30 SRAMs in all, in two revisions (B gives
a 3.648 um strip of the south edge away).

![Placed top level, revision A](runs/pictures/zrwa_top-a-place.png)

The design is **not signed off**. Every level has full-size RTL, a passing
bench and a placed database on its floorplan. Clock trees, routing, GDS and
a full `signoff run` have not been made yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| lookups per 1,000 cycles | at least 3,990 | 4,000 | bench `workload`, commit of this README |
| updates per 1,000 cycles in one bank | at least 495 | 972 (500 on a nearly full bank) | bench `workload` and `near_full` |
| lookup latency without contention | at most 8 cycles | 8 (5 with one word per bank) | bench `workload` and `lanes` |
| core clock at SS with OCV | 937.5 MHz | placed WNS -0.8 ps bank, -4.4 ps merge A, -7.2 ps merge B, -127.7 ps top A | trial placement |
| hold at SS and FF | met | placed SS hold +13.8 ps bank, +37.2 ps top A; FF not run | trial placement |
| SLVT share | at most 25% of cells | 3.6% bank, 3.0% merge, 2.5% top | trial placement |
| starting utilization | bank 52%, merge 50% | 52.1% bank, 50.3% merge A, 53.8% merge B | trial placement |
| insertion delay, skew | 600 ps, 100 ps | not built yet | |
| static IR drop | 3% per rail | not run | |
| mutants caught (top level) | 85% of 30, 70% of 20 | passed | `signoff --only mutants` on the top |
| equivalence, DRC, LVS, power | clean | not run | |

Figures from the trial placement are at SS with ideal clocks, rest on the
typical-only macro views, and at the top on partition views from before any
clock tree, so they are estimates. The run record is in `runs/`.

## Open items

- Top-level timing misses by 127.7 ps at placement, on the scan inputs to
  bank 0, `fls_ready` into the banks and the response register's enable
  (the trial placement record).
- Mutants at the partition levels are listed in `signoff/pending` where they
  miss.
- Clock tree, routing, fill, GDS, abstracts at every corner, IR drop, the
  scan shift simulation, the four-state simulation and flat timing are not
  built yet.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (format package, macro wrappers, clock gate, reset synchronizer), `bank/`, `merge/`, `top/` |
| `sim/` | simulation model of `fakeregfile_128x64` with the LEF's ports |
| `tb/` | the self-checking top-level testbench (`tb/README.rst` lists its runs) |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | case files written by `model/gen_cases.py`, and the floorplan check's bad input |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD stages, driven by `flow/flow.mk` |
| `signoff/` | signoff configurations and the locked limits |
| `doc/` | specification, interface, design review and model checking |
| `runs/` | the run table and records with layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
with Yosys, OpenROAD, Verilator and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Commands

The test command, which CI runs, is

    make test

It runs `signoff run --only lock,design,bench,mutants` at every level, takes
the bank partition through placement with its placed timing report, the
floorplan and scan check and its planted faults, and runs
`signoff run --early` on the placed bank and on the synthesized merge and top.

Other targets: `make synth|floorplan|place|timing|abstract LEVEL=zrwa_bank|zrwa_merge|zrwa_top REVISION=a|b`
for one stage, `make model` for the Murphi models, and
`python3 model/gen_cases.py` to rewrite the bench's case files.
