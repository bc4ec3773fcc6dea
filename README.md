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

![Routed block](runs/final.png)

The [Dendera-TAP specification](doc/spec.rst) describes the block, the
[interface](doc/interface.rst) gives every port and register, the
[design review](doc/design_review.rst) gives each finding with the test or run
that covers it, and the [integration notes](doc/integration.rst) serve the chip.
The [flow runs](runs/index.rst) say what each run decided.

## Targets and results

Figures are from the runs named beside them. Most come from *closure run H*
([closure runs](runs/closure.rst)), a clean `make signoff` of commit 225e9bf on
the current RTL, run through sign-off on its routed block before the ECO stage,
which was stopped (see below). Rows still naming clean build C come from the
[full pass](runs/full_pass.rst) on the RTL of commit 1c1d1de. Timing is at SS
(0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the specification's
uncertainty. The block is one flat level, so its flat timing in sign-off is the
sign-off timing. The macro views are typical-only, so every figure that rests
on them is an estimate.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup, functional, SS (5% OCV) | at least 0 | +5.5 ps (`u_tracker.copy_active` to `u_tracker.entry_state[53][0]`); clean build C: -26.1 ps at `fix_mask[60]` | sign-off, closure run H before its ECO stage | closed |
| setup, functional, TT and FF | at least 0 | +137.8 ps, +201.3 ps | sign-off, closure run H before its ECO stage | closed |
| hold, functional, FF | at least 0 | -0.8 ps, 1 endpoint (`scan_in[13]` to `u_fwd1_rx.match_found[21]` SI) | sign-off, closure run H before its ECO stage | open |
| hold, functional, SS and TT | at least 0 | +5.9 ps, +4.1 ps | sign-off, closure run H before its ECO stage | closed |
| setup and hold, shift, SS/TT/FF | at least 0 | setup +4,818 ps, hold +1.1 ps (FF), removal +10.2 ps (FF) | sign-off, closure run H before its ECO stage | closed |
| cclk insertion delay, pin to flop or macro | at most 350 ps | 246 to 368 ps SS, 151 to 233 ps FF (clean build C: 247 to 345 ps SS) | `make clock-tree`, closure run H before its ECO stage | open |
| lane clocks insertion delay | at most 350 ps | fck0 203, fck1 191, rck 209 ps SS (latest sink) | `make clock-tree`, closure run H before its ECO stage | closed |
| skew within each domain | at most 80 ps | cclk 80 ps SS, lanes 8 to 26 ps, pclk 38 ps | `make clock-tree`, closure run H before its ECO stage | closed, at the limit |
| Gray pointer buses, per bit | at most 800 ps | 154 to 334 ps launch clock to D, SS | `make gray-bus`, clean build C | closed |
| Gray pointer buses, bit to bit | at most 300 ps | 44 ps worst (`u_fwd1_eb.u_read_pointer_sync`, SS) | `make gray-bus`, clean build C | closed |
| outline | 3:2, long edges west and east | 148.18 x 222.48 um core, height over width 1.501 | `make flow-check`, clean build C | closed |
| starting utilization | 54% | 53.9% at the floorplan, 56.2% placed | `make utilization`, clean build C | closed |
| routing layers | M1 to M7 | signals M2 to M7, supply pins on M7 | `make flow-check` and sign-off routing, clean build C | closed |
| SLVT share | at most 35% of cells | 2.8% | `make slvt`, clean build C | closed |
| static IR drop per rail | at most 2% (sign-off limit 1%) | VDD 0.677%, VSS 0.718% (estimates: macro power from the specification) | sign-off, closure run H before its ECO stage | closed |
| release latency, no bank conflict | at most 5 cclk cycles | 4 cycles over 2,201 free releases, on the RTL and on the netlist of `make synth` | `make latency`, `make latency-netlist` | closed |
| clock slew, slew, capacitance | sign-off limits | clock slew 50.0 ps TT (60); slew 362 ps SS (320) at 13 pins of the `test_mode` net | sign-off, closure run H before its ECO stage | open |
| DRC, LVS, routing | no class beyond a stock block's | pass; 0 routing violations, 0 opens | sign-off, closure run H before its ECO stage | closed |
| scan | 16 chains, each in one domain | 16 chains, 11,693 flops, flushed | `make scan-flush`, closure run H before its ECO stage | closed |
| no unknown control output after reset | none | none on RTL and netlist | `make xprop`, `make xprop-netlist` | closed |
| power (workload, TT) | none given | 87.72 mW (estimate: macro power from Liberty and the specification) | sign-off, closure run H before its ECO stage | measured |
| cells | about 50,000 planned, corrected to 75,288 | 76,843 at synthesis | sign-off size, closure run H | closed |

The requirements plan about 50,000 cells. The specification corrected that
planned size to 75,288 cells, the first synthesis of the whole block (run
*Placement of the RTL with the rebuilt tracker*), because the units synthesized
alone came out larger than planned (the retransmission tracker 12,900 cells
against 2,000, RiBM alone 8,700 in each decoder). No function was cut or added
to reach either figure. The locked limits set 100,000 cells as a ceiling on
synthesis, which the block passes.

## What is open

The block is **not signed off**. Closure run H ([closure runs](runs/closure.rst)),
a clean `make signoff` of commit 225e9bf, gave the first routed block of the
current design. Its sign-off, run on the routed block before the ECO stage,
ended:

    SIGNOFF FAIL dendera_tap (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

`rtl` now passes, and setup passes at every corner. The two timing misses
(hold -0.8 ps at one scan input, slew on the `test_mode` net) are what the ECO
stage repairs, and `record` fails because the figures moved from clean build C
(`runs/signoff.csv` still holds clean build C's). `lock` was not applicable in
that clone, which had no lock folder beside it; `signoff lock` passes here.

- Detailed routing converged to no violation in seven passes and 9,254 s.
- On its extracted parasitics, with the flow's constraints, setup was +5.5 ps
  at SS and hold +0.2 ps at FF before the ECO stage. The setup miss of clean
  build C at `u_core.fix_mask[60]` is gone: those paths had +235.1 ps at
  placement after the RTL change ([read slot](runs/read_slot.rst)).
- Setup margin at global route. `make route-correlation` on run H measured
  the loss of the worst 100 routed endpoints (median 5.6 ps, 90th percentile
  26.7 ps); the worst routed endpoint kept +5.5 ps of global route's +10.4 ps,
  so the margin stays at 10 ps, now with that measurement as its reason.
- cclk insertion delay is **over its limit** in run H: 368 ps at SS against
  350 ps, at the clock pins of reorder-buffer banks 1 and 5, with 1,810 sinks
  after 340 ps. The whole routed tree is about 110 ps later than the tree step's
  estimate, and 45% of its wire lies on M2 and M3, since the flow gives global
  route no clock layers. A clock layer range from M4 up is the next fix; it has
  not been judged yet.
- The ECO stage stopped in run H on a Tcl error in its first report (fixed in
  commit 02f22e5) and was started again on the same routed database. It added
  6 slew buffers and 117 hold buffers, stripped 2,696 nets (2,447 of them only
  because their cells stood beside a changed one), and its incremental route's
  first pass took 37 minutes and left 6,835 violations. It was stopped there,
  and sign-off was run on the routed block without it, so the ECO stage has
  still not completed on a routed block. The next attempt strips only the changed cells'
  nets and takes its hold margin from sign-off's hold on this block.
- Hand-off views built from run H's routed block read back with the scan
  outputs' clock-to-output up to 10.6 ps (SS) and 12.0 ps (FF) off flat timing
  (`scan_out[15]`), against a 3 ps tolerance, so `make views-check` fails (row
  `views_check` in `signoff/pending`); on the global-route database it had
  been 20.4 and 22.1 ps.
- Release 1.0 has not been made: it needs a sign-off with nothing open.
- Outcomes of the interface document that were untested are now unit checks
  (`make unit`), and `make interface-check` compares the document's ports,
  registers and counters with the RTL (outside CI).

## RTL freeze

The RTL was frozen at commit 1c1d1de, after the bench, mutant and coverage
checks passed on it and the first full pass to GDS ran on it. Since then an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit. Commit 9ad9c80 made the two changes so far, each for a sign-off
line of clean build C:

- The forward decoder's read side keeps its own copy of the chosen slot's error
  table, for the setup miss of -26.1 ps at `u_core.fix_mask[60]`
  ([read slot](runs/read_slot.rst)).
- The reverse record buffer drives the reverse tag's constant bits (15 and 0)
  where the tag leaves its queue, for sign-off's `rtl` item, which found two
  registers that differ behind three registers that only ever held a constant.

The outline was fixed at the same time: the flow settings give the core of
clean build C (148.176 x 222.48 um), so RTL changes no longer move it, and the
starting utilization is still checked against 54% within one point.

## Release

Release 1.0 is the state that chip integration takes: the RTL, constraints,
flow and sign-off configuration of one commit, and the hand-off views built
from its routed block. No release has been made yet, because a release run
(`signoff run signoff/dendera_tap.toml --release`) passes only with nothing
open, and the cclk insertion delay and the views' read-back are open.

To rebuild a release from a clean checkout with an empty `build/`, run
`make signoff` (flow, ECO stage, sign-off, target scripts and views), then
`make views` if the views are wanted on their own, then
`signoff run signoff/dendera_tap.toml --release`. On 12 threads the flow
took 3.6 hours to the routed block in closure run H, 2.6 of them in detailed
routing, before the ECO stage; run it alone on the machine, since detailed
routing holds 32 GB.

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
| `make ci` | everything that CI runs (`.ci/run`), in three lanes side by side |
| `make signoff` | the flow to GDS, the ECO stage, then `signoff run` on the ECO result, the project's own target scripts and the hand-off views with their read-back |
| `make eco` | timing and electrical repair on the routed database, incremental route, final report and GDS in the flow variant `eco` (run it alone: its detailed route holds the whole block in memory; not yet completed on a routed block) |
| `make eco-signoff` | `signoff run` on the `eco` variant |
| `make route-correlation` | setup slack of the worst endpoints at global route against the routed block, for the setup margin at global route |
| `make bench-faults` | runs the bench's workload clean and with each injected record fault, which must fail |
| `make interface-check` | compares the port table, register map and counters of the [interface](doc/interface.rst) with the RTL (ports of the elaborated top, the register file's address decode, reset values read in simulation) |
| `make interface-check-fault` | runs the interface check with the width of `rec_tag` altered, and passes only when the check reports it |
| `make views` | hand-off views of the ECO result (or `VIEWS_RESULTS=folder`) in `build/views`: GDS, LEF abstract, netlist, SPEF, standalone SDC and timing models of each mode at SS and FF, with a manifest |
| `make views-check` | reads the views back and compares the timing models with flat timing of the block (see the [integration notes](doc/integration.rst)) |
| `make power-sources` | checks the static drop feed points in the sign-off configuration against the floorplan's M7 straps |

## Continuous integration

`.ci/run` runs eleven steps in three lanes side by side, at most 15 threads
together. The flow lane runs `make place` on 6 threads and then the checks of
the placed database (`early` on 5 cores, `power-sources`, `flow-check`, `slvt`,
`utilization`). The sign-off lane runs `make test` on 6 cores. The function lane
runs `model-check`, `unit`, `xprop` and `latency`. Every step runs even after a
failure, and its log is kept in `build/ci` and printed in step order. The run
ends with the count of passed and failed steps and fails if any step failed.

CI aims at 20 minutes and does not meet it yet. The flow lane sets the length.
In a fresh clone with an empty `HOME`, the run took 37.4 minutes with every
step passed, while the machine's one-minute load average stood between 4 and
24 on 15 cores: placement 2,021 s (synthesis 676 s, global placement 610 s),
early sign-off 223 s, `make test` 601 s and `make unit` 404 s. A second run, of commit ac965b0 in a fresh clone beside a
12-thread detailed route (load 11 to 15), passed all eleven steps in 1,961 s:
placement and the checks after it set the length, `make test` took 449 s and
`make unit` 285 s. The netlist run
of the release latency (`make latency-netlist`) stays outside CI, because
building the netlist's model takes about 15 minutes.

`build/` holds every result and is never committed.
