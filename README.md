# Mielec-ROP

Mielec-ROP is the weighted blended transparency accumulator of one render output slice of a console
GPU. It takes shaded fragments on two 370-bit quad ports, accumulates weighted premultiplied color
and revealage for one 64x32-pixel tile in 24 SRAM macros, and resolves the tile to the memory fabric
at two RGBA16F pixels per clock. It is built in ASAP7 at 960 MHz as a spine with four copies of one
hardened bank partition (`rop_bank`, two lanes and six macros) placed R0, MX, MY and R180 around it.

<img src="runs/top_final.png" width="300" alt="routed top level, run T1: the spine in the middle column and the four banks around it">

The picture is the routed top level of run T1: the spine in the middle column, with its quad pins
on the north edge, and the four bank copies around it.

**Status: not signed off.** Both levels have a routed GDS and a whole `signoff run` each (runs R4
and T2), and every miss stands in `signoff/pending` with its figure.

- The bank (`rop_bank`) passes 26 of its 27 checks, among them static drop, DRC, LVS, gate-level
  simulation and the RTL comparison. Setup misses by 3.8 ps at SS on two endpoints of one lane.
- The top (`mielec_rop`) stops short: its detailed router left 2,502 markers, setup misses by 51 ps
  at SS, and the scan reorder after the clock tree moved some functional loads with the chain's last
  buffer, so the final netlist fails gate-level simulation and equivalence. The flow script is fixed
  (commit be42921), and the layout needs the top's tree stage and everything after it again.

## Targets and results

Figures are from runs R4 (the bank, `runs/r4_bank_route_margin.rst`), T2 (the top,
`runs/t2_top_first_signoff.rst`) and C2 (`make check` in a clean clone, `runs/c2_clean_checkout.rst`).
The bench figures are those of the RTL and of the bank's final netlist.

| target | specification | measured | run |
|---|---|---|---|
| clock | 960 MHz (1041.7 ps) at SS, 5% OCV, 30 ps uncertainty | bank -3.8 ps on 2 endpoints (open); top -51.2 ps on 228 endpoints (open) | R4, T2 |
| hold, SS and FF | no violation | bank +4.8 ps at FF; top +7.2 ps at FF (flow's extraction) | R4, T2 |
| throughput | at least 7.97 fragments per clock | 7.9948 | R4 |
| resolve | 1,024 clocks a tile | 1,024 | R4 |
| resolve latency | at most 12 edges, every bank | 11 at each of the four banks | R4 |
| bank cells | about 21,000 (the limits' `cells` is 42,000) | 18,943 at synthesis, 28,274 routed | R4 |
| top cells | about 18,000 (the limits' `cells` is 36,000) | 36,535 at synthesis, 43,281 routed | T2 |
| SLVT | at most 32% at each level | bank 18.1%, top 0.3% (`make check-vt`) | R4, T2 |
| bank utilization | 53% final | 52.7% | R4 |
| channels | at most 12 um | 11.88 um (`make check-floorplan-top`) | T2 |
| idle power | at most 15% of full load | 3.79% on the placed netlists; not measured on the final ones (the top's fails its runs) | `make idle-power` at ddd5009 |
| static IR drop | bank 0.5%, top 2.5% | bank 0.335%; top not computed (its workload fails) | R4, T2 |
| DRC, LVS | clean | bank clean; top 2,502 router markers, bank copies misplaced in its GDS | R4, T2 |
| coverage | 90% of lines and branches | bank 100% and 100%, top 100% and 99.7% (in CI) | R4, T2 |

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
make prove-fold-bank prove-fold-top prove-reset-bypass   # proofs behind the flow and the SDC
make enumerate-one-minus-alpha        # the bank's surviving mutant against every alpha value
```

Each own check has a fault target (`…-fault`) that feeds it a bad input and passes only if the
check fails on it. `.ci/run` installs what CI needs and runs `make check`. `build/` is the output
folder; it may be a link to a cache folder. Stages are redone when the content of their inputs
changes.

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

The RTL is frozen at commit 5c667b3, its last change (see the specification, section "RTL freeze").
After the freeze an RTL change needs a reason from a report, a review finding or a failing test.

## Open items

Every item below is a row in `signoff/pending`, with its figure.

- Top: rebuild from the clock tree stage with the fixed scan reorder (commit be42921), which
  clears the gate-level, equivalence, RTL, power and IR misses of run T2.
- Top: the detailed router leaves 2,502 markers under the quad pins after six passes, and stalled
  near 150 after thirteen in run T1. The pin zone needs room for the router (fewer cells right under
  the pins, or pins on fewer tracks a layer); until then setup misses by 51 ps and 69 pins miss the
  slew limit there.
- Top: the GDS places the mirrored bank copies away from their database places (lvs).
- Top: clock slew at TT at 27 clock pins, and the top's hold at the banks' input registers, which
  flat timing reads 2.5 ps short at FF.
- Bank: setup misses by 3.8 ps on two endpoints of lane 0 (useful skew on the `l5_reveal` leaf is
  the next step), which also keeps the top's levels check open.
- Idle power on the final netlists waits for a top netlist that passes its bench runs.

Own checks that run: flat timing (`make flat-timing`), scan shift at both levels (passes), the
floorplan checks at both levels (pass), SLVT share (passes), the four-state check (passes, in CI),
the reset-fold proofs and the reset bypass proof behind the shift mode's hold exception (in CI),
the probe bench and the one-minus-alpha enumeration (pass, outside CI).

## Known weaknesses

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
- The one-lane setting (`LANES_PER_BANK = 1`) elaborates with five macros a bank but does not
  work: both pixels of a pair sit in different words of the one revealage macro, so the odd pixel is
  not returned, and the spine assumes two lanes a bank.
- Icarus cannot compile the RTL's variable indexes into multi-dimensional packed arrays, so the
  four-state check runs on the RTL as Yosys elaborates it (`make fourstate`).
- The spine is twice its planned size. Its north pins stand three tracks apart, which makes the
  spine 63.8 um wide and the die 225.8 x 273.2 um against the plan's 197 x 254 um.
- The quad inputs' registers sit on the latest clock leaves, about 30 ps after the mean arrival
  from which the port budgets count, so each input takes about two hold buffers under the pins.
- The top-level coverage misses one branch (`rop_fp16_sub.sv`, line 46) that no input reaches:
  the normalizer's subtractor always subtracts from 1.0.
