# Dendera-TAP

Dendera-TAP is one tap of a data-logger interface chip. It listens to both
directions of a serial camera link without taking part in it: two forward lanes
and one reverse lane come in from deserializers west of the block, each is
aligned on its markers and crossed into the core clock, the forward lanes are
deskewed and merged, both directions are descrambled and corrected by an
RS(255,239) decoder, and forward packets pass a retransmission tracker and a
reorder buffer, so that only packets that the far end accepted leave, in
sequence order. Both directions leave on one 64-bit record stream to the
logger's record DMA. The block is one flat level, `dendera_tap`, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C), with 13 SRAM macros. The chip places it four
times.

![Placed block](runs/placement.png)

The [Dendera-TAP specification](doc/spec.rst) describes the block, the
[interface](doc/interface.rst) gives every port and register, the
[design review](doc/design_review.rst) gives each finding with the test or run
that covers it, and the [integration notes](doc/integration.rst) serve the chip.
The [flow runs](runs/index.rst) say what each run decided.

## Targets and results

Figures are from the runs named beside them, on the RTL of commit 1c1d1de with
`FWD_RS_SYMBOLS` = 4. The routed block and its sign-off run come from the flow
as it stood before commit 32e8bfc, which staged the fixes named under What is
open. Timing is at SS (0.63 V, 100 C) for setup
and FF for hold, with 5% OCV and the specification's uncertainty. The macro
views are typical-only, so every figure that rests on them is an estimate.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS in both modes | not signed off; the first full run (stopped before mutants, goals, levels, faults and record, which left no verdict line) fails the checks listed under What is open | [first routed block](runs/first_route.rst) | open |
| setup, functional | 0.8889 ns at SS, 5% OCV, 27 ps uncertainty | cclk WNS +1.3 ps, every clock met | sign-off slack, [first routed block](runs/first_route.rst) | met |
| hold, functional | SS and FF, 10 ps uncertainty | +0.8 ps at FF | sign-off slack | met |
| setup and hold, shift | both corners | removal -52 ps at SS, hold -12 ps at FF | sign-off slack | open |
| cclk insertion delay | 350 ps or less | 249 to 346 ps (SS), 155 to 222 ps (FF) | `scripts/clock_tree.py`, routed | met, 4 ps in hand |
| lane clock insertion | 350 ps or less | 154 to 210 ps (SS) | `scripts/clock_tree.py`, routed | met |
| skew within a domain | 80 ps or less | cclk 55 ps, lane clocks 10 to 12 ps, pclk 20 ps (SS) | `scripts/clock_tree.py`, routed | met |
| Gray pointer buses | 800 ps a bit, 300 ps bit to bit | at most 335 ps a bit, 32 ps bit to bit | `scripts/gray_bus.py`, routed | met |
| outline | 3:2, long edges west and east, 54% at start | 147.74 x 222.48 um core, 53.8% at the floorplan | [placement](runs/placement.rst) | met |
| routing layers | M1 to M7 | signals on M2 to M7, straps to M7; four M4 spacing markers between abutted banks | sign-off routing | open |
| SLVT share | 35% or less | 2.8% | `scripts/slvt_share.py`, routed | met |
| static IR drop | 1% for the block (of the chip's 2%) | 2.56% VDD, 2.44% VSS (estimate: typical macro views) | sign-off ir | open |
| DRC and LVS | no marker beyond a stock block's | pass (the DRC deck ran on 74 of the die's 368 windows, as the command draws them) | sign-off drc, lvs | met |
| release latency | 5 cclk cycles or less | 4 cycles over 2,201 releases without conflicts | `make latency` (workload case) | met |
| forward throughput | 3,960 MB/s or more | 3,999.4 MB/s | bench run workload | met |
| reverse throughput | 990 MB/s or more | 999.7 MB/s | bench run workload | met |
| forward capacity | 4,500 MB/s or more | 7,996.3 MB/s (lanes at 1 GHz) | bench run capacity | met |
| cells | about 50,000 (estimate) | 75,288 at synthesis, 79,333 routed | [placement](runs/placement.rst) | 51% over the estimate |
| bench, gate simulation | every run passes | 11 of 11 runs on RTL, synthesized and final netlists | sign-off bench, gatesim | met |
| mutants | 85% of 30, 70% of 20 | 90% and 90% | [mutants](runs/mutants.rst) | met |
| coverage | 90% of lines and branches | 98.7% and 97.2% | sign-off coverage | met |

## What is open

The block is not signed off. The first full sign-off run on the routed GDS
(signoff/pending lists every miss with its figure) leaves these open:

- Shift mode: removal at the cclk reset synchronizer (-52 ps at SS), output hold
  on `reg_rdata` (-12 ps at FF) and three scan inputs (-5 ps at FF). The flow's
  constraints never timed shift mode's hold side on `test_clk`; they do now, not
  yet run to GDS.
- Slew on one 47-load net (327 ps against 320 ps) and 12 scan ports without a
  buffer; slew margins and buffer-keeping chain reordering are in the flow, not
  yet run.
- Static IR drop of 2.56% and 2.44% against the block's 1%, at the 0.8 mW
  macros in the centre, whose M4 rails meet M5 straps only every 5.4 um. Not
  fixed.
- Four M4 spacing markers where two banks of a column abut; the banks are now
  stacked 0.54 um apart, not yet run.
- The RTL match check: 1,606 RTL registers have no partner in the final netlist,
  because synthesis left flops unnamed; not diagnosed further.
- The cell count is 51% over the specification's estimate of about 50,000. The
  two RS decoders take about 37,000 cells and the tracker about 12,900, with its
  per-number state in flops; no function was cut or padded.
- The locked limits set `cells` to 100,000 rather than the planned 50,000; the
  item stands in signoff/pending.
- Known limits of the design, each in the specification: the 68 fixed 30-word
  slots (and the short 69th) cannot hold a full window of long delivered copies
  while short overrun copies arrive, which are then logged as missing; lanes
  near the cclk word rate overflow the 8-entry elastic buffers, so the capacity
  run drives the lanes at 1 GHz.
- Five mutants survive; the [mutant record](runs/mutants.rst) gives the reason for
  each, from reading the RTL, not from a proof. The tracker pipeline model does
  not exercise the commit that waits on a pending number (its unit test does).

## RTL freeze

The RTL is frozen at commit 1c1d1de, the last commit that changed rtl/, after
the bench, mutant and coverage checks passed on it and the first full pass to
GDS ran on it. From here on, an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it signs the block off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout's Python in `$PYTHON_EXE`
and Python 3. `make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench and mutant checks |
| `make unit` | unit tests of the decoders (every `FWD_RS_SYMBOLS` from 4 to 8), the front end and the back end |
| `make model` | model-checks the retransmission messages and the tracker pipeline (outside CI) |
| `make cases` | regenerates the bench's vectors in `tests/cases` from the reference model in `model/` |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |
| `make early` | sign-off's early checks of the constraints and taps on the placed database |
| `make ci` | everything that CI runs (`.ci/run`) |
| `make signoff` | the flow to GDS, then `signoff run` and the project's own target scripts |

`build/` holds every result and is never committed.
