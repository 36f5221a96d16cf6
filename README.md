# Mielec-ROP

Mielec-ROP is the weighted blended transparency accumulator of one render output slice of a console
GPU. It takes shaded fragments on two 370-bit quad ports, accumulates weighted premultiplied color
and revealage for one 64x32-pixel tile in 24 SRAM macros, and resolves the tile to the memory fabric
at two RGBA16F pixels per clock. It is built in ASAP7 at 960 MHz as a spine with four copies of one
hardened bank partition (`rop_bank`, two lanes and six macros) placed R0, MX, MY and R180 around it.

<img src="runs/s1_top_gds.png" width="360" alt="merged GDS of run S1: the spine in the middle column and the four bank copies with their layout">

The picture is the merged GDS of the top level from run S1, the clean release run: the spine in
the middle column, with its quad pins on the north edge, and the four bank copies around it with
their own layout from the same run (M1 to M5; the SRAM macros are black boxes without layout).

**Status: release 1.0 is the signed-off release (commit 0027eaa, tag `v1.0`); release 1.1 is
in progress and not declared.** Release 1.0 signed off both levels from one clean `make signoff`
(run S1, started at commit b479273 and continued to 6bcc3b8 over five invocations and about 20 h;
`runs/s1_clean_signoff.rst`): `SIGNOFF PASS rop_bank: 27 passed` and `SIGNOFF PASS mielec_rop: 28
passed`, and with the release bars 28 and 29 passed. Its build could not be repeated within one
session, so release 1.1 changes the flow so that the top closes by construction and one `make
signoff` fits in one invocation (see Release 1.1 below). Three clean `make signoff` runs of the
new flow have been made: S2 (commit 91da7d1, `runs/s2_clean_make_signoff.rst`), S3 (commit
a449dcd, `runs/s3_clean_make_signoff.rst`) and S4 (commit 4f36be4,
`runs/s4_clean_make_signoff.rst`). Each built the bank and signed it off with and without the
release bars (S4: `SIGNOFF PASS rop_bank: 28 passed`, bank step 2,750 s), and routed the top to
0 markers within its route stage (S4: on the tenth of 14 passes, in 5,112 s). In each, the top's
`route_fix` stage found nets over the slew limit on the extracted routes (19 in S2, 2 in S3, 1 in
S4), added buffers, and the detailed router, taking the layout again, stopped on DRT-1231 at a
flop in one of the normalizers' dividers. Run S5 built S4's top again from the global-route
stage with a fix for S4's net; its `route_fix` found one net again and stopped on DRT-1231 at a
wire station's flop (`runs/s5_top_from_s4_groute.rst`). The top has not been signed off on the new flow. The
results table below is release 1.0's.

## Release history

| release | commit | run | state |
|---|---|---|---|
| 1.0 | 0027eaa (tag `v1.0`) | S1 | signed off at both levels, own checks and hand-off passed |
| 1.1 | in progress | S2 (91da7d1), S3 (a449dcd), S4 (4f36be4), clean `make signoff` runs; S5 (865b335), S4's top from global route | not declared: bank signed off with the release bars, top not signed off; see below |

## Release 1.1, in progress

The flow changes so far, each with its figures (records in `runs/`, design review LR-25 to
LR-34):

- Bank hold at its cause: global placement keeps none of its timing-driven buffers, the port flops
  lead the register mean by 15 ps instead of trailing it by 60, the output registers stay within
  20 ps of it, the chains are walked again by clock arrival after the tree, and hold repair may
  use the kit's delay cells. The tree stage adds 1,154 hold cells in run S2 where release 1.0's
  flow added 5,210, and the routed bank has 22,583 cells against 28,962. S2's bank signs off with
  the release bars: setup +8.3 ps at SS, hold +5.3 ps at FF, 52.37 mW; its step of the suite took
  2,754 s against S1's 6,005 s.
- Top hold: each quad port's own input buffer is a delay cell that covers the port's hold budget,
  and hold repair may use delay cells. The tree stage adds 2,321 hold cells in S2 (2,081 on trial
  T7b's placement), against 3,794 in a clean rebuild of release 1.0 and 4,810 with release 1.0's
  settings on T7's placement. T7, built with a 10 ps margin (786 hold cells), read only +0.1 ps of
  hold at FF once extracted, so the margin stays 16 ps.
- Parasitic correlation: the bank's estimates use layer RC fitted to the extraction of run R8's
  routed bank (`flow/bank/rc_fit.tcl`, written by `make correlate-bank`). On S2's routed bank the
  flow's estimate read +0.8 ps after repair on the global routes and the extraction -0.9 ps at SS
  (`runs/s2_bank_correlation.txt`). The top keeps the kit's values: on S2's routed top the
  extraction reads setup -31.0 ps at SS against +0.8 ps estimated (`runs/s2_top_correlation.txt`).
  `make correlate-paths-top` finds the cause on the 20 worst paths: they lie in the north third of
  the spine, where the wires' capacitance is above each layer's mean, and the estimate gives their
  nets 0.830 of the extracted capacitance against 1.010 over every net
  (`runs/s2_top_correlation_paths.txt`; T7 gave 0.842 and 1.004). No per-layer value can follow
  that; the cure at its cause, less routing density there, has not been tried.
- The bank gets the top's flavour swap on its extracted routed layout (`make eco-bank`); in S2 it
  took setup from -3.7 to +6.6 ps at SS with 80 cells swapped in flavour.
- Nets into the banks whose driver stands over 80 um from the bank pin get a repeater halfway in
  the top's global-route stage, before repair (LR-35): in S2, 19 such nets of 103 to 131 um on
  M3, in a bus where coupling is most of their capacitance, read 1.40 to 2.60 times the
  estimated slew once extracted, over the limit. In S3 163 nets got one, and none of them was
  over the limit once extracted.
- The top's global-route stage repairs slew and capacitance with a 35% margin (20% before), and
  its setup repair removes no buffer (LR-36): in S4 that repair had taken out the repeaters on
  the north banks' two 186 um scan inputs, and `u_bank_ne/scan_in[2]` read 283.8 ps once
  extracted against its 150 ps limit, the one net of S4's `route_fix`. Run S5 built S4's top
  again from that stage with the fix (`runs/s5_top_from_s4_groute.rst`): all 168 repeaters kept,
  0 pins over the slew limit on the estimate, and 0 router markers on the last of 14 passes. Its
  `route_fix` still found the same scan input over the limit, at 151.5 ps against 150 ps, from
  the kept repeater 92 um away: 1.73 times the estimate, where the median over the bank input
  pins is 0.91.
- Every input port of the top is buffered in the tree stage (`test_mode` too). `route_fix` routes
  only when it finds a miss, and if the router then stops on DRT-1231 it starts again within the
  same invocation from the database written before routing, with the named pin's net routed
  afresh (at most six sessions; `flow/top/route_fix.sh`); no list of pins is carried between
  invocations.
- The top's route stage reached 0 markers on its own, on the tenth of its 14 passes, in 6,174 s
  at ten threads in S2, on the ninth in 5,847 s in S3, on the tenth in 5,112 s in S4, and on the
  fourteenth, its last, in 4,986 s in S5 (S1: 5 left after 14 passes, 13,863 s).
- The top's pins come from a committed pin plan (`flow/top/pin_plan.txt`).
- The merged GDS writes each library cell once, and the read-back fails on a cell written twice.
- `make signoff` runs its steps side by side (`tests/signoff.py`), and signs each level off twice:
  once to write `runs/signoff.csv`, once with the release bars.

Cells by class after the tree stage, by the names that the flow and the repair commands give
them (the tree stage's report), release 1.0's settings against release 1.1's:

| class | bank, trial B1 | bank, run R9 | bank, run S2 | top, trial T7a (16 ps) | top, trial T7 (10 ps) | top, run S2 (16 ps) |
|---|---|---|---|---|---|---|
| logic | 14,406 | 15,467 | 15,467 | 28,096 | 28,096 | 28,100 |
| flops | 3,528 | 3,528 | 3,528 | 7,575 | 7,575 | 7,575 |
| clock tree | 525 | 525 | 525 | 1,291 | 1,291 | 1,289 |
| hold | 5,210 | 1,148 | 1,154 | 4,810 | 786 | 2,321 |
| repair | 4,577 | 1,224 | 1,224 | 2,293 | 2,297 | 2,746 |
| port buffers | 442 | 438 | 438 | 187 | 915 | 911 |
| taps | 2,046 | 2,046 | 2,046 | 3,016 | 3,016 | 3,016 |

T7a and T7 share one placement; S2's top has its own. At the top's 16 ps margin, which the flow
keeps, the tree stage added 2,081 hold cells on T7's placement (trial T7b) and 2,321 in S2, against
3,794 in a clean rebuild of release 1.0; 380 of S2's delay the quad ports. Both miss the release's
targets (at most half, under 150 at the quad ports), and are listed in `signoff/pending`.
Full-load power of the bank at sign-off is 52.37 mW in S2 against 53.2 mW in S1.

## Targets and results (release 1.0)

Figures are from run S1 (`runs/s1_clean_signoff.rst`), from its sign-off runs and its own
checks, unless the row names another run. Sign-off's own figures are in `runs/signoff.csv`,
recorded by S1. The bank's figures in S1 equal those of run R6.

| target | specification | measured | run |
|---|---|---|---|
| clock | 960 MHz (1041.7 ps) at SS, 5% OCV, 30 ps uncertainty | bank +1.9 ps; top +17.8 ps | S1 |
| hold, SS and FF | no violation | bank +7.2 ps at FF; top +10.0 ps at FF | S1 |
| flat timing | every mode at SS and FF | passes: setup +17.8 ps at the top and +1.9 ps in every bank copy; hold +10.0 ps at the top and +1.0 ps in `u_bank_se` at FF | S1 |
| throughput over a tile's accumulation | at least 7.97 fragments per clock, from the first covered fragment's edge to the later TILE_END's | 7.9948 (12,288 fragments in 1,537 clocks, 6 layers; leaves out the resolve and the reopening of the ports) | S1 |
| 123-layer budget | 123 blended layers per pixel at 3840x2160 and 60 Hz over eight slices: a tile every 31,605 clocks at 960 MHz | **missed**: 119 layers at 960 MHz. Back-to-back tiles of 123 layers repeat every 32,529 clocks (7.744 fragments per clock, 924 clocks over), since the blocking resolve and the reopening of the ports leave 1,041 clocks between tiles; 123 layers need about 988 MHz | computed from the edges in the interface (Tile sequence) |
| resolve | 1,024 clocks a tile | 1,024 | S1 |
| resolve latency | at most 12 edges, every bank | 11 at each of the four banks, on the final netlist | S1 |
| bank outline | at most 10,360 um2 | 10,358 um2 (79.92 x 129.6 um) | S1 |
| die | at most 61,710 um2 | 61,705 um2 (225.828 x 273.24 um) | S1 |
| SLVT | at most 32% at each level | bank 16.2%, top 1.2% | S1 |
| idle power | at most 15% of full load | 8.55% on the final netlists (5.891 against 68.859 mW of standard cells) | S1 |
| static IR drop | bank 0.5%, top 2.5% | bank 0.335%, top 2.48% (VDD), 1.46% (VSS) | S1 |
| power at full load | estimate | bank 53.2 mW, top 228.4 mW (212.8 mW in the macros, from their typical model) | S1 |
| clock slew | at most 60 ps at TT | bank 32.6 ps; top 38.1 ps | S1 |
| slew and capacitance | Liberty and SDC limits at every corner | pass at both levels | S1 |
| DRC, LVS | clean | clean at both levels, router 0 markers | S1 |
| scan shift | every chain flushes | bank 4 x 882 (2,662 shift cycles); top 8 chains, 8,149 shift cycles | S1 |
| coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 99.7% | S1 |
| mutants | see the limits | bank 29 of 30, 18 of 20 in control logic; top 27 of 30 (90%), 19 of 20 in control logic | S1 |

## Using it

```
make check          # the landing checks, as CI runs them (about 15 minutes)
make signoff        # both levels to GDS, sign-off at each level and the own checks (hours)
make bench          # the twelve bench runs on the RTL
make bench-probes   # the same runs and a scan run, with probes bound inside the design
make model-test     # the reference model's unit tests
make views-bank     # bank: synthesis to GDS, then LEF, Liberty per corner, netlist and SPEF
make signoff-bank   # the bank's whole sign-off run (build/signoff/rop_bank)
make final-top      # top level: synthesis to GDS, on the bank's views
make signoff-top    # the top's whole sign-off run (build/signoff/mielec_rop)
make flat-timing    # both levels timed flat in OpenSTA, every mode at SS and FF
make scan-shift-bank scan-shift-top   # shift a pattern through every scan chain
make idle-power POWER_STAGE=final     # idle against full-load power on the final netlists
make check-floorplan-bank check-floorplan-top check-vt   # floorplan figures and SLVT share
make pin-plan-top PIN_PLAN_RUN=<run>  # the top's pin plan, written again from its placement
make correlate-bank correlate-top     # estimates against extraction on a routed level, fitted layer RC
make correlate-paths-top correlate-slew-top   # the worst paths and route_fix's slew nets, split by cause
make hold-by-port-top HOLD_STAGE=cts  # the top's hold cells by the input port that they delay
make prove-fold-bank prove-fold-top prove-reset-bypass   # proofs behind the flow and the SDC
make enumerate-one-minus-alpha        # the bank's surviving mutant against every alpha value
make handoff        # GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDCs of both levels, read back
```

Each own check has a fault target (`…-fault`) that feeds it a bad input and passes only if the
check fails on it. `.ci/run` installs what CI needs and runs `make check`. `build/` is the output
folder; it may be a link to a cache folder. Stages are redone when the content of their inputs
changes.

`make signoff` (`tests/signoff.py`) runs its steps side by side, and signs each level off twice:
first with `--record`, which writes the run's figures to `runs/signoff.csv`, then with `--release`,
whose reports go to `build/signoff_release`. A step starts once the steps it
waits for have passed and its threads and memory fit in the budget, 15 threads and 40 GB unless
`SIGNOFF_THREADS` and `SIGNOFF_MEMORY` set it otherwise. A step whose prerequisite failed is not
run and counts as failed. Each step's log and the table of start times, durations and results
(`times.txt`) are written to `build/signoff_suite`, or to `SIGNOFF_LOG_DIR`, relative to the
repository. `SIGNOFF_DRY=1` replaces every command by a sleep of its time in run S1 divided by
2,000, and `SIGNOFF_DRY_FAIL` names the steps whose stand-in fails.

The project needs these tools, as installed on the `chip` machine: `signoff` 1.6 (the sign-off
command; only its SIGNOFF PASS signs a level off), Yosys 0.69 with `read_slang`, OpenROAD 26Q2,
OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout 0.30 and Python 3 with numpy. The ASAP7
platform files are read where they lie in `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review, flow notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM macro models |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/`, `tests/` | self-checking testbench, case generator and cases, scan shift bench, check suites |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the proof behind the shift mode's exception |
| `flow/` | Yosys and OpenROAD scripts by stage, make fragments, floorplan, SLVT and flat timing checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, bump feed points, open items |
| `runs/` | table of runs, their records, layout pictures and `signoff.csv` |

## RTL freeze

The RTL is frozen at commit 5c667b3 (see the specification, section "RTL freeze"). After the
freeze an RTL change needs a reason from a report, a review finding or a failing test. One change
followed, from a review finding: `rop_bank` stops elaboration at any `LANES_PER_BANK` other than 2
(commit 1893cfa), and the bank's synthesized netlist at two lanes is byte-identical to the one
before it. A comment in `rtl/mielec_rop.sv` (section BANKS) was corrected to say that the
flow puts the spine segment of each chain after the bank (commit 20dca79); the bank's synthesized
netlist is byte-identical after it.

## Open items

Release 1.0 fails nothing at either level's sign-off, with or without the release bars.
`signoff/pending` lists two targets of release 1.1 that three attempts each have missed (hold
cells at the top and at the quad ports, with their best figures and causes); no sign-off check is
listed. For release 1.1 these are open:

- No release run yet. Run S2, the first clean `make signoff` of the new flow (commit 91da7d1),
  stopped at the bank's sign-off step, whose flags the tool refuses (fixed: the suite now records
  and then applies the release bars in two runs a level), and its top stopped in `route_fix`.
  Runs S3 (commit a449dcd) and S4 (commit 4f36be4) signed the bank off in the suite, with and
  without the release bars, and their tops stopped in `route_fix` too (below).
- `route_fix` still routes the layout again whenever it finds a miss on the extracted routes, and
  the router then stops on DRT-1231 at a scan pin, up to S4 always in one of the normalizers'
  dividers, and in S5 at `gen_station[2].u_response.q[152]/SE`. S2 found
  19 nets into the south banks over the slew limit at SS; the repeaters of LR-35 mended those in
  S3, but S3 found two others (`_02211_`, driven by the flop `u_crossbar.lane_data[580]`, and
  `net6576`, driven by a slew buffer). In S2 the router stopped at
  `u_normalizer_even.gen_color[1].u_div` (`infinite_1/SI`, then, run again by hand with
  `route_fix.sh`, at `divisor_1[6]/SI` and `bits_4[2]/D`); in S3 at
  `u_normalizer_odd.gen_color[2].u_div.divisor_1[7]/SE` and
  `u_normalizer_even.gen_color[0].u_div.remainder_2[4]/SI`, in the third pass of a layout whose
  route stage had ended with 0 markers and whose first ECO pass left 947 markers over the
  layout. The cause lies in the router taking a routed layout again, not in the change: on S3's routed
  top, the same sequence with no change at all left 751 markers after the router's first pass
  (study N1 in the S3 record), against 947 with the two buffers, and in its third pass it
  stopped on DRT-1231 at the same pin as S3's `route_fix` (`divisor_1[7]/SE`), with no change
  made. Why a fresh router session finds markers
  in a layout that the route stage left clean, and why its stops fall on `SDFHx1` pins in the
  dividers, has not been found. S3's two nets read 1.33 and 1.34 times their estimated slew once extracted
  (`runs/s3_top_slew_nets.txt`), more than the global-route stage's 20% slew margin then allowed for.
  S3 was stopped by hand in `route_fix`'s third session; the suite
  ended with 14 steps passed and the 14 behind the top's route not run (wall time 16,824 s).
  S4, with a 35% margin, found one net, whose repeater the global-route setup repair had removed
  (fixed since, LR-36); its `route_fix` stopped on DRT-1231 at
  `u_normalizer_odd.gen_color[0].u_div.triple_4[6]/D` in its first session's third pass, and the
  suite was stopped by hand in its second session. A `route_fix` that has to route cannot be
  relied on, and the top's flavour swap, final stage, sign-off, flat timing, idle power and scan
  shift have not run on a top of the new flow in a clean run. On S2's routed
  layout, by hand (study E1), the flavour swap took setup from -31.0 to +17.4 ps at SS (hold +5.5
  ps at FF, 17 nets left over the slew limit), and sign-off's `drc` and `lvs` passed on the
  final stage's merged GDS.
- The top's estimate misses the extraction by about 68 ps on the 20 worst setup paths (S2 and
  T7), because those paths lie in the north third of the spine, where the extracted wire
  capacitance is about a fifth above the layer mean; the target of about 10 ps is missed at the
  top, and the fix at the cause, less routing density there, has not been tried. At the bank,
  the estimate read +0.8 ps of setup after repair on the global routes and the extraction of the
  routed bank -0.9 ps (S2).
- Flat hold at FF in `u_bank_se` (+1.0 ps in S1 at `rreq_index_q[6]`, +7.2 ps in the other copies)
  has not been investigated on the new flow; flat timing needs both levels routed and signed off.
  The bank's own hold at FF is +5.3 ps in S2.
- Idle power and the top's cells by class at the final stage have not been measured on the new
  flow.

Release 1.0's own checks on the final layouts of run S1, in its suite: flat timing in both modes at SS and FF
(passes), scan shift at both levels (passes), idle power on the final netlists (8.55%, passes),
the SLVT share and both floorplan checks (pass), the reset-fold proofs of both levels (the top's
in 3,648 s, 34,607 equivalence cells proven), the four-state check and the reset bypass proof
behind the shift mode's hold exception (pass). Each of the suite's fault targets failed its check
on its bad input, as it must. `make handoff` wrote every
view of both levels from S1's layouts and read them back (35 of 35 lines pass, setup +17.8 ps
and hold +14.4 ps at SS in the top's functional SDC), and both its fault cases failed as they
must; it was run by hand in the same clone and build beside the top's fold proof, and the
suite's own step found its views up to date. On the working
runs R6 and T6 flat timing, scan shift, idle power, the SLVT share and the floorplan checks
passed, and `make handoff` with its read-back (run H1). CI (`.ci/run`) passed 19 steps from a
clean clone of commit c36c152 (run C9), among them the four-state check and the reset bypass
proof with their fault cases. On the release 1.1 flow, CI passed 20 steps from a clean clone of
commit 475f0b0 (run C11). In run S2 the suite's own checks that do not need the top's final
layout passed: the fold proofs of both levels (the top's in 1,284 s), the bank's scan shift and
its fault case, the bank's floorplan check, the four-state check, the reset bypass proof and the
SLVT fault case.

## Known weaknesses

- The detailed router does not repeat itself exactly at a fixed thread count (design review,
  LR-23): a clean run gives a layout of its own, not a copy of R6 and T6, and must be judged by
  its own sign-off.

- Mutants survive at both levels. The top catches 27 of 30 and 19 of 20 in control logic, the
  bank 29 of 30 and 18 of 20 in control logic. None of the survivors shows at the ports in any
  bench run, and the ports are all that the sign-off bench may watch (its rules refuse a `bind` or
  a path into `dut`). signoff's proofs ran out of time on the top's survivors and on the bank's
  rounding constant. For the bank's two root-gate mutants the proof, which takes any inputs,
  found a difference.
  - `wake_next` stuck at 1 in `rop_bank_wake`, and at the bank `frag_valid_q != '0` inverted and
    `wake_q` stuck at 0 in the root gate's enable, change only the clocks in which the root gate
    is open.
  - The `!scan_en` term of one revealage macro's read enable in `rop_sram_64x64` (a different
    macro in each draw) shows only if `scan_en` rises without the reset that the interface
    requires after a shift.
  - Bit 4 of the hold input of one request wire station (`gen_station[1].u_request`) reloads a
    bit that the bank reads only with a fresh request.
  - The bank's survivor in the draw over all modules inverts bit 0 of the constant in
    `partial.exponent - 5'd1` of the lane's one-minus-alpha rounding. It is equivalent, since
    `make enumerate-one-minus-alpha` compares that rounding with the changed one for all 65,536
    alpha values and finds no difference.

  The probe bench (`make bench-probes`) runs the bench with checks bound inside the design. Every
  root gate's enable must be low after 100 quiet clocks, the gate must be open in the clock after
  `wake` is sampled high, no SRAM enable may be high at a macro edge with `scan_en` high (in a scan
  run that shifts in mid-traffic and then resets), and the bank's data pins must hold their word
  while their valid is low. `make bench-probes-fault` applies each of the six other survivors to a
  copy of the RTL, and each one fails its probe. None of these targets is part of `make check`,
  and signoff's mutants check still counts these mutants as survivors.
- Only `LANES_PER_BANK = 2` is built and tested; any other value stops elaboration with an error.
- Release 1.0's merged top GDS holds 163 library cells twice, with identical shapes (fixed in
  the flow since, LR-29).
- The route stage of both levels stops the detailed router after a fixed number of passes (14 at
  the top). In run T5 the top reached 0 markers on its thirteenth pass, after 189 minutes; in run
  S1 it stopped with 5 markers after its fourteenth (231 minutes), and only the `route_fix`
  stage's reroute brought the top to 0. In run S2 it reached 0 on its tenth pass (103 minutes),
  and in run S3 on its ninth (97 minutes). The router taking a routed layout again finds several
  hundred markers that the route stage did not leave (study N1 in the S3 record), so any stage
  after it that routes is exposed to that work and to its DRT-1231 stops.
- Flat timing in S1 reads +1.0 ps of hold at FF in `u_bank_se` (`rreq_index_q[6]`, a bank
  input register), where the bank's own views give +7.2 ps and the other three copies read
  +7.2 ps. It passes, but the margin of that copy's input hold in flat timing is thin (in run
  T6 the four copies read +7.2 ps and the top +2.5 ps).
- The entry registers' early clock came out at 360.7 ps against a target of 372.9 ps at SS (the
  feed search settles on the nearest net it finds), 46 ps ahead of the spine mean rather than 30.
- Icarus cannot compile the RTL's variable indexes into multi-dimensional packed arrays, so the
  four-state check runs on the RTL as Yosys elaborates it (`make fourstate`).
- The spine is twice its planned size. Its north pins stand three tracks apart, which makes the
  spine 63.8 um wide and the die 225.8 x 273.2 um against the plan's 197 x 254 um.
- The top-level coverage misses one branch (`rop_fp16_sub.sv`, line 46) that no input reaches:
  the normalizer's subtractor always subtracts from 1.0.
