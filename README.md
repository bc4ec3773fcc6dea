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

Release 1.1 is commit 87e788392c3f2d128302714ab0a095bdf33f7650 (87e7883), and
that block is **signed off**: run L, a clean `make signoff THREADS=12` of commit
6775350 in a fresh clone with an empty `build/`, ended
`SIGNOFF PASS dendera_tap: 29 passed` with every target script, the views and
their read-back passing, and
`signoff run signoff/dendera_tap.toml --release` on its ECO result at commit
87e7883 ended `SIGNOFF PASS` (see [releases](runs/releases.rst)).

The RTL has changed since release 1.1 (see
[reverse decoder](runs/reverse_decoder.rst)). Every reverse block now leaves
its decoder at the latency of a corrected one (commit d34eb3f), so that a
verdict never overtakes the copy it answers, and the reverse decoder keeps two
codewords in the requirements' 1R1W 64x64 (commit afb2efe). The block of this
commit passes sign-off, and one target, the reverse capacity, is missed and
listed in `signoff/pending` (see What is open). Run O, a clean
`make final THREADS=12` and `make eco THREADS=12` of commit 0962297 in a fresh
clone with an empty `build/`, laid it out, and
`signoff run signoff/dendera_tap.toml --record` on its ECO result ended
`SIGNOFF PASS dendera_tap: 28 passed`. Every target script, `make port-hold`,
the views and their read-back passed on the same result. Run O is these steps
run one by one, not one `make signoff` (see What is open).

The table gives run O's figures where a row names it; rows marked release 1.1
give run L's, which stand for that release, not for this commit. Timing is at
SS (0.63 V, 100 C) for setup and FF for hold, with 5% OCV and the
specification's uncertainty. The block is one flat level, so its flat timing in
sign-off is the sign-off timing. The macro views are typical-only, so every
figure that rests on them is an estimate.

| target | specification | measured | run | state |
|---|---|---|---|---|
| setup, functional, SS (5% OCV) | at least 0 | +10.3 ps (`rec_ready` to `rec_data[19]`); release 1.1: +1.6 ps | sign-off, run O | closed |
| setup, functional, TT and FF | at least 0 | +107.8 ps, +156.1 ps | sign-off, run O | closed |
| hold, functional, FF | at least 0 | +10.0 ps (`rds_data[31]` to `u_rev_decoder.mem_write_data[31]`) | sign-off, run O | closed |
| hold at every port input, FF | at least +10 ps (release 1.1) | +15.7 ps functional (`scan_in[15]`), +17.5 ps shift (`cclk_rst_n`); release 1.1: +13.8 and +11.8 ps | `make port-hold`, run O | closed |
| hold, functional, SS and TT | at least 0 | +30.3 ps (`rev_ew_data[20]` to `u_rev_eb.entry[3][20]`), +18.1 ps | sign-off, run O | closed |
| setup and hold, shift, SS/TT/FF | at least 0 | setup +4,783 ps (SS), hold +10.0 ps (FF), removal +17.5 ps (FF, `cclk_rst_n`) | sign-off, run O | closed |
| cclk insertion delay, pin to flop or macro | at most 350 ps (release 1.1: 300 ps from the pin) | 202 to 277 ps SS, 143 to 202 ps FF (279 and 203 ps counted from the input of the pin's driving cell) | `make clock-tree`, run O | closed |
| lane clocks insertion delay | at most 350 ps | fck0 192, fck1 195, rck 196 ps SS; pclk 223 ps | `make clock-tree`, run O | closed |
| skew within each domain | at most 80 ps (release 1.1: 60 ps) | cclk 37 ps SS and 33 ps FF, lanes 32 to 35 ps SS, pclk 30 ps SS | `make clock-tree`, run O | closed |
| Gray pointer buses, per bit | at most 800 ps | 106 to 362 ps launch clock to D, SS | `make gray-bus`, run O | closed |
| Gray pointer buses, bit to bit | at most 300 ps | 38 ps worst (`u_rev_eb.u_read_pointer_sync`, SS) | `make gray-bus`, run O | closed |
| outline | 3:2, long edges west and east | 148.18 x 222.48 um core, fixed at RTL freeze, in a die of 152.50 x 226.80 um, height over width 1.501 | `make flow-check`, run O | closed |
| starting utilization | 54% | 54.4% at the floorplan | `make utilization`, run O | closed |
| routing layers | M1 to M7 | signals M2 to M7, supply pins on M7 | `make flow-check` and sign-off routing, run O | closed |
| SLVT share | at most 35% of cells | 1.5% (1,170 of 78,472 cells) | `make slvt`, run O | closed |
| static IR drop per rail | at most 2% (sign-off limit 1%) | VDD 0.676%, VSS 0.719%, worst at the reverse descriptor FIFO's macro | sign-off, run O | closed |
| release latency, no bank conflict | at most 5 cclk cycles | 4 cycles over 1,996 free releases, on the RTL and on the netlist | `make latency`, `make latency-netlist`, run O | closed |
| clock slew, slew, capacitance | sign-off limits | clock slew 27.0 ps TT (60); slew 285.1 ps SS (320); capacitance 15.5 fF FF (23.0) | sign-off, run O | closed |
| DRC, LVS, routing | no class beyond a stock block's | pass; 0 routing violations, 0 opens of 79,368 nets | sign-off, run O | closed |
| scan | 16 chains, each in one domain | 16 chains, 11,709 flops, flushed | `make scan-flush`, run O | closed |
| no unknown control output after reset | none | none on RTL and netlist | `make xprop`, `make xprop-netlist`, run O | closed |
| forward throughput, sustained workload | 4 GB/s from the lanes (locked minimum 3,960 MB/s) | 3,999.4 MB/s (`bench_fwd_mbps`, bench run `workload`), no block dropped | sign-off bench, run O | closed |
| reverse throughput, sustained workload | 1 GB/s from the lane (locked minimum 990 MB/s) | 999.7 MB/s (`bench_rev_mbps`, bench run `workload`) | sign-off bench, run O | closed |
| reverse capacity | 4 bytes a core cycle (4.5 GB/s), with or without correctable errors | 2,002.2 MB/s of 4,000 offered at the reverse lane's 1 GHz with a correctable error in every block, 88 of 174 blocks dropped; the two codeword slots of the 64x64 hold each block for a corrected block's latency (see What is open) | `make rev-capacity`, commit afb2efe | missed (`signoff/pending`) |
| a copy reaches the tracker before its own verdict | specification, Link assumptions | verdict at least 51.6 ns after its copy at N = 4, 62.2, 70.2, 75.6 and 80.0 ns at N = 5 to 8, over 260 placements of copy and ACK; far-end turnaround 140 ns | bench run `verdict_order`, commit 6545135 (N = 5 to 7 built outside sign-off, see [reverse decoder](runs/reverse_decoder.rst)) | closed |
| forward capacity, `FWD_RS_SYMBOLS` = 4 | 4.5 GB/s at 4 symbols a cycle (9 GB/s at 8) | 7,996.3 MB/s (`bench_fwd_peak_mbps`, bench run `capacity`), all that the two lanes offer at 1 GHz | sign-off bench, run O | closed |
| power (workload, TT) | none given (release 1.1: lower than release 1.0) | 87.05 mW; release 1.1: 87.14 mW | sign-off, run O | closed |
| clock network power (workload, TT) | release 1.1: measured, lower than release 1.0 | 62.97 mW of 87.05 mW; release 1.1: 63.0 mW of 87.1 mW | `make clock-power`, run O | closed |
| cells | about 50,000 planned, corrected to 75,288 | 77,158 at synthesis | the flow's `synth_stat.txt`, run O | closed |
| FEC delay memories | 1R1W 128x64 forward and 1R1W 64x64 reverse | 1R1W 128x64 forward (`fakeregfile_128x64`) and 1R1W 64x64 reverse (`fakeregfile_64x64`), among the 13 macros | RTL of afb2efe, sign-off `macros`, run O | closed |
| hand-off views read back | within 3 ps of flat timing | models within 0.2 ps of flat timing (late clock-to-output of `scan_out[15]`, shift SS), every timed port with its arcs in both modes; block SDC slacks equal to the mode's own constraints' to the 0.01 ps printed, under sign-off conditions | `make views`, `make views-check`, run O | closed |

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

`signoff/pending` holds the reverse capacity (`rev-capacity`), the power and
drop checks of the derivative, which has no routed layout, and the
derivative's goal `bench_fwd_peak_mbps` (see Derivative at 8 symbols a cycle).

- **Reverse capacity, missed.** The requirements give the reverse path 4 bytes
  a core cycle, and the reverse FEC delay as a 1R1W 64x64, which holds two
  codewords of 64 words. Every reverse block holds its slot for a corrected
  block's latency, about 64 + 93 + 60 = 217 cycles from its first word to its
  last read, so that a verdict never overtakes its copy. At 4 bytes a core
  cycle a block arrives every 64 cycles, and the two slots take every second
  one, clean or corrected: `make rev-capacity` carried 2,002.2 MB/s of 4,000
  offered at the reverse lane's 1 GHz and dropped 88 of 174 blocks. The rated
  reverse lane (`rck` at 250 MHz, 1 GB/s) brings a block every 292.5 cycles,
  and the `workload` run carries it with no block dropped. A verdict held for
  the corrected latency outside the delay memory, or a decoder that lets the
  next codeword write behind the read, might carry the capacity in the 64x64;
  neither was tried. The decoder unit test lets clean reverse blocks sent back
  to back at full rate be dropped (12 of 24), as it lets corrected ones (20 of
  40), and checks every block that leaves.
- Run O is not a `make signoff`. The flow (`make final`, then `make eco`, at
  12 threads) ran in a fresh clone of commit 0962297 with an empty `build/`;
  the target scripts, `make port-hold` and the views ran there on its ECO
  result as commands of their own. Sign-off ran in the project's checkout at
  the later commit whose documents and `signoff/pending` this README
  describes; its first run ended `SIGNOFF FAIL` on `power` and `ir` only,
  because their pending rows from run N matched nothing any more (both checks
  passed, 87.05 mW and 0.719%), and the rows were removed before the second.
- The ECO stage adds cells only for a hold miss of more than 1 ps in the
  flow's view (`ECO_HOLD_FLOOR`, in `flow/config.mk`), since run M's
  incremental detailed route of five new or resized cells did not converge.
  Run O's ECO stage made 2 flavour swaps for setup and 46 for hold, added no
  cell and left two scan-input paths at +6.2 and +7.6 ps in the flow's view,
  which holds 10 ps of port margin on top; `make port-hold` read every port
  input at +15.7 ps or more.
- The far-end turnaround that the block tolerates is 140 ns (specification,
  Link assumptions), set by the longest verdict path, 154 ns. Release 1.1's
  specification gave 30 ns, which held only for clean reverse blocks.
- `rev_capacity` is not among sign-off's bench runs, which take at most 12 per
  design. It runs through `make rev-capacity` and in CI, where its failure
  counts as a listed miss.
- `signoff run --release` was not run on run O's result.

Release 1.1, run L, took 136 minutes for the clean `make signoff THREADS=12`
(49 of them in detailed routing, peak 32.5 GB). Its routed block is byte for
byte that of variant run K, and its sign-off and release runs ended
`SIGNOFF PASS`. What stayed open in release 1.1:

- Setup has less in hand than in release 1.0: +1.6 ps at SS against +5.5 ps.
  The worst path launches from a register behind a cloned clock gate, clocked
  274 ps after the pin, and captures at a leaf clocked 217 ps after it, so the
  57 ps between a gated and an ungated leaf of different regions counts
  against it. The ECO stage repairs slew and hold only.
- Hold margin inside the block. The ECO stage left nine endpoints under its
  10 ps hold margin in the flow's view, all fed from port inputs, which the
  flow holds to 10 ps more; in sign-off every port input keeps at least
  +11.8 ps at FF. Inside the block sign-off reads +9.9 ps at FF
  (`u_rev_record_buffer.queue_tag[1][10]`), and the shift mode's removal at
  `u_pclk_rst_sync.stage1` is +6.3 ps at SS. Flat timing at the chip read hold
  inside a block 4 to 6 ps worse than alone on this kit, so these endpoints
  should be timed flat at the chip.
- The clock network's power fell by 0.6 mW only: 45.4 of its 63.0 mW are the
  macro clock pins' internal power, which the tree cannot change, and
  release 1.0's figure for `power.macro_mw` counts the macros' clock pin power
  once more inside the macros' total (see [clock power](runs/clock_power.rst)).
- `make port-hold` reads sign-off's FF parasitics and its copies of the
  sequential cell views with the project's own timing session; it was added to
  the target scripts after run L's `make signoff` and was run on run L's
  result on its own (PASS).
- The models' context SDC has its budgets resolved at the pins for ideal ports
  without derates, as the models are written. Under 5% OCV and the port drivers
  it is up to 42.7 ps off the mode's own constraints, so time the block flat
  with the block SDC, which keeps the reference pins (see the integration notes).
- OpenSTA passes no rising edge through a clock gate whose SE or ENA is held at
  1. The views therefore move `scan_en`'s constant in shift mode from the port
  to the scan flops' select, so the shift models and the block SDC time the
  chains behind the gates. The models still leave out derates, the early
  clock-to-output and the driver's slew.
- CI misses its 20 minutes with the derivative's lane: 1,267 s alone on the machine (commit dbad793), set by the derivative's synthesis and global placement beside the block's (see Continuous integration). The block's steps alone took 753 s.

## Derivative at 8 symbols a cycle

The derivative is the same RTL with the forward decoder at `FWD_RS_SYMBOLS` = 8,
in its own outline, to ship beside release 1.1. It takes a forward block that
needs correction at 9 GB/s, so the forward path takes one word every core
cycle (specification, section Derivative at 8 symbols a cycle). Its design
file `designs/dendera_tap_n8.json` defines `TAP_FWD_RS_SYMBOLS` = 8, its
sign-off configuration is `signoff/dendera_tap_n8.toml` on the locked
`signoff/dendera_tap_n8.limits.toml`, and every flow step builds it with
`VARIANT=n8` (for example `make place VARIANT=n8`) into
`build/flow/results/asap7/dendera_tap/n8`. Its bench is the block's, with the
run `capacity_corrected` in place of `capacity`.

The placement and tree-trial figures below come from the inputs of commit
e546c17 (see [derivative placement](runs/n8_placement.rst)). The reverse
decoder's wait for a corrected block's latency (commits d34eb3f and afb2efe)
changed the derivative's RTL as it did the block's: `make floorplan VARIANT=n8`
on the RTL of afb2efe gave 81,013 cells at synthesis and 11,817 um2 of cells
with 6,660 um2 of macros, 54.0% of its unchanged core. Its placement was not
run again outside CI, which places it globally and runs sign-off's early checks
on it.

| figure | block (release 1.1) | derivative |
|---|---|---|
| cells at synthesis (the flow's `synth_stat.txt`) | 76,856 | 80,614 |
| core, width x height | 148.176 x 222.48 um | 150.768 x 226.80 um |
| utilization at the floorplan | 54.3% | 53.9% |
| cclk setup at placement, SS, ideal clocks | +27.0 ps | +21.0 ps |
| worst placed path in the forward decoder, SS | +84.1 ps | +121.8 ps |
| cclk insertion from the pin at global route, SS (tree trial) | 223 to 302 ps (T7) | 234 to 321 ps |
| forward MB/s carried at 8 GB/s offered with errors in 229 of 350 blocks (`make capacity-carry`) | 5,252.2, 94 blocks dropped | 7,995.0, none dropped |

The floorplan and scan checks (`make flow-check VARIANT=n8`),
utilization, SLVT share, feed points, sign-off's early checks on the placed
database and `signoff run signoff/dendera_tap_n8.toml --only lock,design,bench`
passed. Open:

- The derivative is placed only. Its routing, ECO and sign-off, and its
  outline in its limits, come in a later release.
- A trial of the cclk tree on the derivative's placement, through global route
  (`make clock-trial VARIANT=n8 TRIAL=n8_tree`), met setup and hold with the
  flow's margins and had no overflow, but its latest cclk sink arrives at
  321 ps from the pin at SS, against 302 ps for the same tree on the block's
  placement (trial T7) and release 1.1's target of 300 ps. Global route left
  the root net on M5 and below, where T7's reached M6, and every sink is 15 to
  20 ps later. Holding the tree's upper nets to M5 to M7 in the derivative's
  variant is the proposed fix, not yet tried.
- At 8 GB/s the record port is 98% busy, and the derivative drops reverse
  frames that do not fit (43 of 401 in `capacity_corrected`, none at 4, where
  forward blocks are dropped instead). The run accepts any count; a bound and
  a run with `rec_ready` random at 8 GB/s are planned (design review, row 33).
- Sign-off has no figure for the derivative's goal `bench_fwd_peak_mbps`. The
  locked testbench prints it only in the run named `capacity`, whose blocks
  are clean, so the run with corrected blocks gives none. The goal stands in
  `signoff/pending` with the figure of `make capacity-carry`, which builds the
  bench as sign-off does and counts `FWD_BLOCKS` over the run's window.

## RTL freeze

The RTL was frozen at commit 1c1d1de, after the bench, mutant and coverage
checks passed on it and the first full pass to GDS ran on it. Since then an RTL
change needs a reason from a report, a review finding or a failing test, named
in its commit. Commit 9ad9c80 made the first two changes, each for a sign-off
line of clean build C:

- The forward decoder's read side keeps its own copy of the chosen slot's error
  table, for the setup miss of -26.1 ps at `u_core.fix_mask[60]`
  ([read slot](runs/read_slot.rst)).
- The reverse record buffer drives the reverse tag's constant bits (15 and 0)
  where the tag leaves its queue, for sign-off's `rtl` item, which found two
  registers that differ behind three registers that only ever held a constant.

Commits d34eb3f and afb2efe changed the reverse decoder
([reverse decoder](runs/reverse_decoder.rst)). Every reverse block leaves at
the latency of a corrected one, for the bench run `verdict_order`, which failed
on commit 461d42f. The reverse FEC delay is the requirements' 64x64 with two
codeword slots; d34eb3f had four in a 128x64, and afb2efe undid that.

The outline was fixed at the same time: the flow settings give the core of
clean build C (148.176 x 222.48 um), so RTL changes no longer move it, and the
starting utilization is still checked against 54% within one point.

## Release

The repository carries no tags, so each release is named by its commit.

| release | commit | what it is |
|---|---|---|
| 1.0 | 27bbd890d9ea5dc5a6baf217a4b08a5c0611f989 | the signed-off block of closure run I: RTL, constraints, flow and sign-off configuration, and the hand-off views of its ECO result |
| 1.0.1 | 149a1f801eb2aae4f99adcea943df86ab944bf01 | release 1.0's block with new hand-off views and records; the views were built and read back, and the release run made, at this commit, and its record follows it |
| 1.1 | 87e788392c3f2d128302714ab0a095bdf33f7650 | a scripted cclk tree with margin on every clock target, port inputs 10 ps clear of hold, lower clock and total power; RTL, outline and macro placement of release 1.0; signed off in run L |

Release 1.1 is the state that chip integration takes; see Release 1.1 below.

### Release 1.0

Release 1.0 is the RTL, constraints, flow and sign-off configuration of commit
27bbd89, and the hand-off views built from its ECO result. The release run,
`signoff run signoff/dendera_tap.toml --release` on run I's ECO result, ended
`SIGNOFF PASS dendera_tap: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults` (`lock` has nothing to compare in a clone without the
lock folder; `signoff lock` passes in the repository). `runs/signoff.csv` holds
run I's figures at commit 27bbd89, written by a `--record` run of its own on
the same result; release 1.1 renewed them.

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

### Release 1.1

Release 1.1 rebuilds the cclk tree by script (`flow/clock_build.tcl`, the
specification's Clocking section): the cclk mux and a root buffer fixed beside
the east pin, an H-tree to a centre buffer for each of four taps, eight region
buffers, four local buffers in each region, branch buffers at the sink
groups' centres and leaf drivers, with every clock gate cloned to a leaf of at
most 24 registers so that no delay buffer balances gated against free
branches, all of it SLVT and the upper nets at double spacing. The flow
constrains every port input 10 ps tighter than sign-off for hold
(`TAP_PORT_HOLD_MARGIN`), and `make port-hold` reads each input's hold at FF
from sign-off's parasitics. The RTL, the outline and the macro placement are
release 1.0's. The release's trials (T1 to T8, runs J and K) are in
[cclk tree trials](runs/clock_trials.rst), and release 1.0's clock power in
[clock power](runs/clock_power.rst).

| figure | release 1.1 target | release 1.0 (27bbd89, run I) | release 1.1 (87e7883, run L) |
|---|---|---|---|
| cclk insertion from the pin, SS | at most 300 ps | 341 ps | 283 ps |
| cclk insertion from the driving cell's input, SS | at most 350 ps | 368 ps | 285 ps |
| skew, every domain, SS | at most 60 ps | cclk 80 ps, pclk 38 ps | cclk 43 ps, pclk 50 ps, lanes 28 to 35 ps |
| skew, every domain, FF | at most 60 ps | cclk 58 ps | cclk 29 ps, pclk 28 ps, lanes 15 to 18 ps |
| clock network power, workload at TT | measured, lower | 63.6 mW | 63.0 mW |
| total power, workload at TT | lower | 87.72 mW | 87.14 mW |
| worst hold at a port input, FF | at least +10 ps | +2.7 ps (`scan_in[13]`) | +13.8 ps functional (`scan_in[13]`), +11.8 ps shift (`pclk_rst_n`) |
| sign-off | SIGNOFF PASS from one clean `make signoff` | SIGNOFF PASS | SIGNOFF PASS (run L, 29 passed; release run PASS) |
| setup, SS | at least 0 | +5.5 ps | +1.6 ps |
| hold, every mode and corner | at least 0 | +2.7 ps | +6.3 ps (shift removal, SS) |
| clock slew, TT | at most 60 ps | 50.0 ps | 56.7 ps |
| utilization, routed | 54% at the floorplan | 56.8% | 56.4% |
| static IR drop, worst rail | at most 1% | 0.718% | 0.719% |
| cclk tree cells | none | 2,284 | 917 |
| cclk wire | none | 25,332 um | 21,263 um |

Release 1.0's clock figures are `make clock-tree` and `make clock-power` on
run I's ECO result; release 1.1's the same scripts and `make port-hold` on run
L's. Every target of the release table is met. Setup has 3.9 ps less in hand,
and clock slew 6.7 ps more, both inside their limits; see What is open.

Release 1.1 is commit 87e7883. Run L, the clean `make signoff THREADS=12`, was
made at commit 6775350, which switched the flow to the scripted tree; the
commits after it add `make port-hold` to the target scripts and renew
`runs/signoff.csv`, and change no input of the flow. `--record` and
`--release` ran on run L's ECO result at commit 87e7883, as did `make
port-hold` and the views' fault checks; the record is in
[releases](runs/releases.rst). To rebuild release 1.1, check out commit 87e7883
in a clean clone with an empty `build/`, run `make signoff THREADS=12` alone on
the machine (about 2.3 hours, detailed routing 33 GB), then
`signoff run signoff/dendera_tap.toml -D results=build/flow/results/asap7/dendera_tap/eco --release`.
The integration notes give the new insertion delays that the neighbours must
match: cclk arrives about 80 ps earlier at SS than in release 1.0.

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
| `make place` | synthesis, floorplan, power grid, scan replacement and placement; with `VARIANT=n8` any flow step, `early` and `power-sources` take the derivative |
| `make test-n8` | sign-off's lock, design and bench checks of the derivative |
| `make capacity-carry` | builds the bench at 4 and at 8 symbols a cycle as sign-off does, runs `capacity_corrected` on each and prints the forward MB/s carried and the blocks dropped; fails unless the build at 8 passes the run and carries at least 7,920 MB/s |
| `make capacity-carry-fault` | holds the run at 4 to the same bar, and passes only when the check fails on it |
| `make rev-capacity` | builds the bench as sign-off does, runs `rev_capacity` (corrected reverse blocks at 4 GB/s) and counts `REV_BLOCKS` over its window; fails unless it carries at least 3,960 MB/s and drops no block. It fails on this design, a miss listed in `signoff/pending` |
| `make early` | sign-off's early checks of the constraints and taps on the placed database |
| `make ci` | everything that CI runs (`.ci/run`), with synthesis beside the function checks |
| `make signoff` | the flow to GDS, the ECO stage, then `signoff run` on the ECO result, the project's own target scripts and the hand-off views with their read-back |
| `make eco` | setup, slew and hold repair on the routed database by flavour swaps, which keep every wire, and new cells with an incremental route only for a slew miss, a setup miss that the swaps leave, or a hold miss of more than 1 ps in the flow's view; fixed cells turned to their rows' orientation with their nets routed again |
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

`.ci/run` runs twenty-two steps for the block and the derivative, at most 15
threads together except where the two global placements overlap. The two
syntheses (`make synth` and `make synth VARIANT=n8`) run on one thread each
while three function lanes run beside them: `make test` on 8 cores, `unit`
followed by `make test-n8` (the derivative's lock, design and bench),
`make capacity-carry` and `make rev-capacity`, and
`model-check`, `xprop` and `latency`. Both floorplans then run side by side,
and each variant continues in a lane of its own. The block's lane runs
`power-sources` and `make global-place` at 12 threads, the thread count of
`make signoff`, so CI places exactly as the release flow does, then sign-off's
early checks (`early`, 4 cores) on the global placement beside detailed
placement (`make place`, 6 threads), and `flow-check`, `slvt` and
`utilization` on the legal placement. The derivative's lane runs its feed
point check, its global placement at 12 threads and sign-off's early checks on
it (`early-n8`). A flow step whose input step failed is not run and counts as
failed, because the next make would otherwise build the failed stage again.
Every other step runs even after a failure. Each log is kept in `build/ci` and
printed in step order, and the run ends with the count of passed and failed
steps and fails if any step failed. The one exception is `rev-capacity`, whose
miss stands in `signoff/pending`: it counts as a listed miss, not a failure,
when the check ran to its own FAIL line on the carried rate and its row is in
`signoff/pending`. If the check could not run, it fails CI. To run it as CI does, from a clean
checkout with an empty `build/`:

```
env -i PATH=$PATH HOME=$(mktemp -d) CI=true bash .ci/run
```

CI aims at 20 minutes, and with the derivative's lane it misses them. A cold
run of commit dc373f2 in a fresh clone with an empty `HOME`, alone on the
machine, passed 21 steps and counted `rev-capacity` as a listed miss in
1,444 s. A cold run of commit 6545135 in a fresh clone with an empty `HOME`, at nice 10 beside
run O's clock tree, global route and detailed routing, passed 21 steps and
counted `rev-capacity` as a listed miss in 3,026 s. An earlier cold run, of
commit 94fca08 in a fresh clone at nice 10 beside run N's
detailed routing (twelve routing threads), passed all twenty-three steps in
3,794 s; its syntheses took 1,259 and 1,288 s and its global placements 1,678
and 2,092 s, so it says nothing of the time alone. A cold run of commit 48bd05c
in a fresh clone with an empty `HOME`, alone on the machine, passed all
twenty-three steps in 1,684 s; its syntheses took 557 and 579 s and its global
placements 688 and 805 s. A cold run of commit dbad793 in a fresh clone with an empty `HOME`, alone on the
machine, passed all twenty-one steps in 1,267 s (21.1 minutes). The
derivative's lane sets the length: its synthesis (439 s), floorplan (103 s),
global placement (629 s, beside the block's, which took 489 s against 309 s
alone) and early checks (96 s) add up to the whole run. The two global
placements at 12 threads each share 15 cores, so neither gains from running
beside the other. Commit c9b8ba4, whose block steps waited for the derivative's
global placement, took 1,323 s. The block alone, at commit cb597d6, passed its
fourteen steps in 753 s, and beside a flow run (commit 7c0b477) in 1,402 s.

| step | dbad793, both variants, alone (s) | cb597d6, block only, alone (s) | 7c0b477, block only, beside a flow run (s) |
|---|---|---|---|
| `synth` (Yosys on one thread) | 401 | 279 | 496 |
| `synth VARIANT=n8` | 439 | | |
| `floorplan`, `floorplan VARIANT=n8` | 102, 103 | 69 | 126 |
| `global-place` | 489 | 309 | 624 |
| `global-place VARIANT=n8` | 629 | | |
| `early`, beside `place` | 125 (4 cores) | 73 (8 cores) | 135 |
| `early VARIANT=n8` | 96 (8 cores) | | |
| `place` (resizing and detailed placement) | 120 | 84 | 139 |
| `flow-check`, `slvt`, `utilization` | 20 | 14 | 17 |
| `test`, beside synthesis | 342 | 245 | 384 |
| `unit`, then `test-n8` and `capacity-carry`, beside synthesis | 252 + 37 + 60 | 158 | 335 |
| whole run | 1,267 | 753 | 1,402 |

Synthesis, the floorplan and global placement run one after another and set
the length. Synthesis runs on one thread, and global placement used 2 to 2.5 of
its 12 threads. Beside other runs, reaching 20 minutes would need faster
settings of the flow itself, which the releases fix.

In both runs the placed database was the same as that of runs I and L (the
sha1 that the flow logs for `3_5_place_dp.odb` begins 4bda3c75). The netlist run of the release
latency (`make latency-netlist`) stays outside CI, because building the
netlist's model takes about 15 minutes.

`build/` holds every result and is never committed.
