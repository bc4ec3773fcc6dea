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

Release 1.0 is commit 27bbd890d9ea5dc5a6baf217a4b08a5c0611f989 (27bbd89), and the block is
**signed off**:
`signoff run signoff/dendera_tap.toml --release` on the ECO result of *closure
run I* ([closure runs](runs/closure.rst)), a clean `make signoff` of the flow,
ended `SIGNOFF PASS dendera_tap: 28 passed`, and every target script passed in
the same `make signoff`. Figures are from run I unless a row says otherwise.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the
specification's uncertainty. The block is one flat level, so its flat timing in
sign-off is the sign-off timing. The macro views are typical-only, so every
figure that rests on them is an estimate.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup, functional, SS (5% OCV) | at least 0 | +5.5 ps (`u_tracker.copy_active` to `u_tracker.entry_state[53][0]`); clean build C: -26.1 ps | sign-off, closure run I | closed |
| setup, functional, TT and FF | at least 0 | +138.3 ps, +201.3 ps | sign-off, closure run I | closed |
| hold, functional, FF | at least 0 | +2.7 ps (`scan_in[13]` to `u_fwd1_rx.match_found[21]` SI) | sign-off, closure run I | closed |
| hold, functional, SS and TT | at least 0 | +17.6 ps, +10.3 ps | sign-off, closure run I | closed |
| setup and hold, shift, SS/TT/FF | at least 0 | setup +4,819 ps, hold +9.8 ps (FF), removal +10.2 ps (FF) | sign-off, closure run I | closed |
| cclk insertion delay, pin to flop or macro | at most 350 ps | 221 to 341 ps SS, 142 to 223 ps FF (368 and 233 ps counted from the input of the pin's driving cell) | `make clock-tree`, closure run I | closed |
| lane clocks insertion delay | at most 350 ps | fck0 197, fck1 185, rck 197 ps SS; pclk 247 ps | `make clock-tree`, closure run I | closed |
| skew within each domain | at most 80 ps | cclk 80 ps SS, lanes 8 to 26 ps, pclk 38 ps | `make clock-tree`, closure run I | closed, at the limit |
| Gray pointer buses, per bit | at most 800 ps | 182 to 330 ps launch clock to D, SS | `make gray-bus`, closure run I | closed |
| Gray pointer buses, bit to bit | at most 300 ps | 50 ps worst (`u_fwd0_eb.u_write_pointer_sync`, SS) | `make gray-bus`, closure run I | closed |
| outline | 3:2, long edges west and east | 148.18 x 222.48 um core, height over width 1.501 | `make flow-check`, closure run I | closed |
| starting utilization | 54% | 54.3% at the floorplan, 56.8% routed | `make utilization`, sign-off, closure run I | closed |
| routing layers | M1 to M7 | signals M2 to M7, supply pins on M7 | `make flow-check` and sign-off routing, closure run I | closed |
| SLVT share | at most 35% of cells | 2.8% | `make slvt`, closure run I | closed |
| static IR drop per rail | at most 2% (sign-off limit 1%) | VDD 0.677%, VSS 0.718% (estimates: macro power from the specification) | sign-off, closure run I | closed |
| release latency, no bank conflict | at most 5 cclk cycles | 4 cycles over 2,201 free releases, on the RTL and on the netlist | `make latency`, `make latency-netlist`, closure run I | closed |
| clock slew, slew, capacitance | sign-off limits | clock slew 50.0 ps TT (60); slew 312.9 ps SS (320) on the `test_mode` net; capacitance 13.0 fF (23.0) | sign-off, closure run I | closed |
| DRC, LVS, routing | no class beyond a stock block's | pass; 0 routing violations, 0 opens | sign-off, closure run I | closed |
| scan | 16 chains, each in one domain | 16 chains, 11,693 flops, flushed | `make scan-flush`, closure run I | closed |
| no unknown control output after reset | none | none on RTL and netlist | `make xprop`, `make xprop-netlist`, closure run I | closed |
| forward throughput, sustained workload | 4 GB/s from the lanes (locked minimum 3,960 MB/s) | 3,999.4 MB/s (`bench_fwd_mbps`, bench run `workload`), no block dropped | sign-off bench, closure run I | closed |
| reverse throughput, sustained workload | 1 GB/s from the lane (locked minimum 990 MB/s) | 999.7 MB/s (`bench_rev_mbps`, bench run `workload`) | sign-off bench, closure run I | closed |
| forward capacity, `FWD_RS_SYMBOLS` = 4 | 4.5 GB/s at 4 symbols a cycle (9 GB/s at 8) | 7,996.3 MB/s (`bench_fwd_peak_mbps`, bench run `capacity`), all that the two lanes offer at 1 GHz | sign-off bench, closure run I | closed |
| power (workload, TT) | none given | 87.72 mW, leakage 1.82 mW (estimate: macro power from Liberty and the specification) | sign-off, closure run I | measured |
| cells | about 50,000 planned, corrected to 75,288 | 76,843 at synthesis | sign-off size, closure run I | closed |
| hand-off views read back | within 3 ps of flat timing | models within 0.2 ps of flat timing, every timed port with its arcs in both modes; block SDC within 0.001 ps of the mode's own constraints under sign-off conditions | `make views-check`, views of release 1.0.1 on closure run I | closed |

The forward path's capacity depends on the decoder's parallelism, `FWD_RS_SYMBOLS`.
The block is built with 4 symbols a cycle. The decoder then takes a clean block at the word
rate, 9 GB/s, and a block that needs correction at 4 bytes a core cycle, 4.5 GB/s
(specification, section Sizing and cell budget). The `capacity` run offers 8 GB/s
on the two forward lanes at 1 GHz, twice the lane rate, and the block carried
7,996.3 MB/s of it. The sustained figures are the `workload` run's, at the
specified lane rates.

The requirements plan about 50,000 cells. The specification corrected that
planned size to 75,288 cells, the first synthesis of the whole block (run
*Placement of the RTL with the rebuilt tracker*), because the units synthesized
alone came out larger than planned (the retransmission tracker 12,900 cells
against 2,000, RiBM alone 8,700 in each decoder). No function was cut or added
to reach either figure. The locked limits set 100,000 cells as a ceiling on
synthesis, which the block passes.

## What is open

Nothing is open in `signoff/pending`. Run I, a clean `make signoff THREADS=12`
begun at commit b3162b7 and brought forward to commit 0d4647e before its ECO
stage (no input of the stages up to the routed block changed between them),
took 4.4 hours. Its routed block is byte for byte that of run H, and its
sign-off and release runs ended `SIGNOFF PASS`.

- The ECO stage repairs by flavour swaps, which keep every wire: 6 swaps took
  the `test_mode` net from 362 to 313 ps of slew, and 144 swaps took the worst
  hold from +0.2 to +3.7 ps in the flow's view (+2.7 ps in sign-off). It adds
  cells, and routes again, only for a pin over 320 ps or an endpoint under 3 ps
  of hold, and run I needed neither. The 3 ps floor is three times the 1.0 ps by
  which sign-off read hold below the flow on this block.
- Hold margin. Three endpoints stay under the flow's 10 ps hold margin, the
  worst `scan_in[13]` at +2.7 ps in sign-off, whose only cell is the input
  buffer. Flat timing at the chip read hold inside a block 4 to 6 ps worse than
  alone on this kit, so the chip should time that scan input flat or give it a
  minimum input delay.
- cclk insertion is 341 ps at SS from the pin, with 9 ps in hand, and cclk skew
  is 80 ps, at its limit. The tree builder moves the cclk mux from beside the
  pin to the centre of its fanout, so the pin's net is about 80 um long (15.4 fF).
- The models' context SDC has its budgets resolved at the pins for ideal ports
  without derates, as the models are written. Under 5% OCV and the port drivers
  it is up to 49.4 ps off the mode's own constraints, so time the block flat
  with the block SDC, which keeps the reference pins (see the integration notes).
- OpenSTA passes no rising edge through a clock gate whose SE or ENA is held at
  1. The views therefore move `scan_en`'s constant in shift mode from the port
  to the scan flops' select, so the shift models and the block SDC time the
  chains behind the gates. The models still leave out derates, the early
  clock-to-output and the driver's slew.
- CI aims at 20 minutes; the last cold run took 1,402 s (see Continuous integration).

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

The repository carries no tags, so each release is named by its commit.

| release | commit | what it is |
|---|---|---|
| 1.0 | 27bbd890d9ea5dc5a6baf217a4b08a5c0611f989 | the signed-off block of closure run I: RTL, constraints, flow and sign-off configuration, and the hand-off views of its ECO result |
| 1.0.1 | 149a1f801eb2aae4f99adcea943df86ab944bf01 | release 1.0's block with new hand-off views and records; the views were built and read back, and the release run made, at this commit, and its record follows it |

Release 1.0 is the state that chip integration takes: the RTL, constraints,
flow and sign-off configuration of commit 27bbd89, and the hand-off views
built from its ECO result. The release run,
`signoff run signoff/dendera_tap.toml --release` on run I's ECO result, ended
`SIGNOFF PASS dendera_tap: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults` (`lock` has nothing to compare in a clone without the
lock folder; `signoff lock` passes in the repository). `runs/signoff.csv` holds
run I's figures, written by a `--record` run of its own on the same result.

To rebuild release 1.0, check out commit 27bbd89 in a clean clone with an empty
`build/` and run `make signoff THREADS=12` (flow, ECO stage, sign-off, target
scripts, views and their read-back; 4.4 hours in run I, 1.9 of them in detailed
routing), then
`signoff run signoff/dendera_tap.toml -D results=build/flow/results/asap7/dendera_tap/eco --release`.
Run it alone on the machine, since detailed routing holds 33 GB. Routing repeats
exactly only at 12 threads. The views land in `build/views` with a manifest
naming the commit and database they came from.

### Release 1.0.1

Release 1.0.1 changes the hand-off views and the records only. Its layout,
RTL, constraints, flow up to the ECO result and testbench are release 1.0's.

- The shift models carry an arc at every port that flat timing times, the 26
  arcs of the chains behind clock gates included, and `make views-check` fails
  on any timed port without an arc (`make views-check-missing-arc`).
- Each mode and corner is handed off as a block SDC with its reference pins,
  with which you time the flat block, and as the models' context, resolved at
  the pins. The read-back times the flat block with the block SDC under
  sign-off conditions against the mode's own constraints and fails beyond
  0.5 ps (`make views-check-sdc-fault`); on release 1.0's block the two agree
  within 0.001 ps at every port.
- The README names each release by its commit, and its targets table gives
  the throughput figures. CI reads the early sign-off from the global
  placement and took 1,402 s in a cold run.

Release 1.0.1 is commit 149a1f8. It was built from release 1.0's ECO result
(closure run I), and its record,
with the verdict lines and the read-back figures, is in
[releases](runs/releases.rst). To rebuild it, check out commit 149a1f8 in a clean
clone with an empty `build/`, run `make signoff THREADS=12`, which repeats
release 1.0's routed block at 12 threads and builds and reads back the views,
then `make views-check-fault views-check-missing-arc views-check-sdc-fault`
and `signoff run signoff/dendera_tap.toml -D results=build/flow/results/asap7/dendera_tap/eco --release`.
What stays open is listed in that record: the models' omissions (derates,
early clock-to-output, driver slew), CI above 20 minutes, and release 1.0's
clock and hold margins.

### Release 1.1, in progress

Release 1.1 reworks the cclk tree for margin on every clock target and for
lower power. Its plan is in the specification's Clocking section, the faults
that its review showed are rows 22 to 32 of the design review, release 1.0's
clock power is measured in [clock power](runs/clock_power.rst) (`make
clock-power`: the clock network takes 63.6 of the 87.7 mW, 45.4 mW of it at
the macro clock pins), and the trials of the new tree are in [cclk tree
trials](runs/clock_trials.rst) (`make clock-trial`). `make signoff` builds
the scripted tree (trial T7) and holds port inputs 10 ps above the hold margin
from the commit that follows run K; its clean sign-off run is not recorded yet.

The scripted tree meets the release's clock figures in a routed variant run.
Run K routed trial T7, ran the ECO stage on it and signed it off
(`SIGNOFF PASS dendera_tap: 29 passed`, the record check within 2% of release
1.0): cclk reaches its registers 203 to 283 ps after the pin at SS (285 ps from
the driving cell's input), with 43 ps of skew at SS and 29 ps at FF. The worst
port input hold at FF is +13.8 ps (`scan_in[13]`), the total power 87.14 mW
against 87.72 mW, and the clock network 63.0 mW against 63.6 mW. Setup fell
from +5.5 to +1.6 ps and stays positive.

- T4's double-width trunk reached 281 ps at global route, but left 123
  rectangle-only faults that detailed routing could not clear (run J, stopped).
- Moving the upper tree to M6 and M7 (T6) left global route congested.

Run K is not the release: its tree step and global route ran at 6 threads in
a flow variant. Release 1.1 needs one clean `make signoff` of the flow that
now takes `clock_build.tcl` and the port hold margin, its views and read-back,
and the release run.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it signs the block off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout's Python in `$PYTHON_EXE`
and Python 3. `make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | sign-off's lock, design, bench, mutant and coverage checks (`JOBS=` cores, 3 by default) |
| `make unit` | unit tests of the decoders (every `FWD_RS_SYMBOLS` from 4 to 8), the front end and the back end |
| `make model` | model-checks the retransmission messages and the tracker pipeline (outside CI) |
| `make cases` | regenerates the bench's vectors in `tests/cases` from the reference model in `model/` |
| `make place` | synthesis, floorplan, power grid, scan replacement and placement |
| `make early` | sign-off's early checks of the constraints and taps on the placed database |
| `make ci` | everything that CI runs (`.ci/run`), with synthesis beside the function checks |
| `make signoff` | the flow to GDS, the ECO stage, then `signoff run` on the ECO result, the project's own target scripts and the hand-off views with their read-back |
| `make eco` | slew and hold repair on the routed database by flavour swaps, and new cells with an incremental route only for what the swaps leave, then the final report and GDS in the flow variant `eco` |
| `make eco-signoff` | `signoff run` on the `eco` variant |
| `make route-correlation` | setup slack of the worst endpoints at global route against the routed block, for the setup margin at global route |
| `make bench-faults` | runs the bench's workload clean and with each injected record fault, which must fail |
| `make interface-check` | compares the port table, register map and counters of the [interface](doc/interface.rst) with the RTL (ports of the elaborated top, the register file's address decode, reset values read in simulation) |
| `make interface-check-fault` | runs the interface check with the width of `rec_tag` altered, and passes only when the check reports it |
| `make views` | hand-off views of the ECO result (or `VIEWS_RESULTS=folder`) in `build/views`: GDS, LEF abstract, netlist, SPEF, block SDC with reference pins, the models' context SDC and timing models of each mode at SS and FF, with a manifest |
| `make views-check` | reads the views back: every port timed flat needs its model arcs, the models are compared with flat timing of the block under its own constraints, and the block SDC with the mode's own constraints under sign-off conditions (see the [integration notes](doc/integration.rst)) |
| `make views-check-fault` | runs the read-back at func SS on a context SDC with the old output-budget sign, and passes only when the check fails on it |
| `make views-check-missing-arc` | runs the read-back on a copy of the views without the arc of `scan_out[1]` in the shift SS model, and passes only when the check names that port |
| `make views-check-sdc-fault` | runs the read-back at func SS on a block SDC with one reference pin resolved into a number, and passes only when the check names that port |
| `make power-sources` | checks the static drop feed points in the sign-off configuration against the floorplan's M7 straps |
| `make port-hold` | hold slack at every input port at FF in the functional and shift modes, from the ECO result with the parasitics and cell views of its sign-off run (`PORT_HOLD_SIGNOFF=folder`); fails under 10 ps. One of the target scripts of `make signoff` |
| `make port-hold-fault` | runs the port hold with 20 ps more hold uncertainty on every clock, and passes only when the check fails on it |

## Continuous integration

`.ci/run` runs fourteen steps, at most 15 threads together. Synthesis
(`make synth`) runs on one thread while three function lanes run beside it:
`make test` on 8 cores, `unit`, and `model-check`, `xprop` and `latency`. Once
the function lanes are done, `make floorplan` and `make global-place` run at 12
threads, the thread count of `make signoff`, so CI places exactly as the release
flow does, and `power-sources` checks the floorplan beside them. Sign-off's
early checks (`early`, 8 cores) then read the global placement while detailed
placement (`make place`, 6 threads) finishes beside them, and `flow-check`,
`slvt` and `utilization` check the legal placement. A flow step whose input
step failed is not run and counts as failed, because the next make would
otherwise build the failed stage again. Every other step runs even after a
failure. Each log is kept in `build/ci` and printed in step order, and the run
ends with the count of passed and failed steps and fails if any step failed.
To run it as CI does, from a clean
checkout with an empty `build/`:

```
env -i PATH=$PATH HOME=$(mktemp -d) CI=true bash .ci/run
```

CI aims at 20 minutes and does not meet it yet. A cold run of commit 7c0b477
in a fresh clone with an empty `HOME` passed all fourteen steps in 1,402 s
(23.4 minutes), beside one 4-thread flow run on the machine (one-minute load
average 4 to 8 on 15 cores). Release 1.0's commit took 1,813 s in the same
way, with placement on 6 threads and the early sign-off after detailed
placement.

| step | 7c0b477 (s) |
|---|---|
| `synth` (Yosys on one thread) | 496 |
| `floorplan` | 126 |
| `global-place` | 624 |
| `early`, beside `place` | 135 |
| `place` (resizing and detailed placement) | 139 |
| `flow-check`, `slvt`, `utilization` | 17 |
| `test`, beside synthesis | 384 |
| `unit`, beside synthesis | 335 |
| whole run | 1,402 |

Synthesis, the floorplan and global placement run one after another and set
the length. Synthesis runs on one thread, and global placement used 2 to 2.5 of
its 12 threads. Reaching 20 minutes would need faster settings of the flow
itself, which release 1.0 fixes.

The placed database was the same as that of run I (the sha1 that the flow
logs for `3_5_place_dp.odb` begins 4bda3c75). The netlist run of the release
latency (`make latency-netlist`) stays outside CI, because building the
netlist's model takes about 15 minutes.

`build/` holds every result and is never committed.
