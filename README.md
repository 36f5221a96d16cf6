# Mielec-ROP

Mielec-ROP is the weighted blended transparency accumulator of one render output slice of a console
GPU. It takes shaded fragments on two 370-bit quad ports, accumulates weighted premultiplied color
and revealage for one 64x32-pixel tile in 24 SRAM macros, and resolves the tile to the memory fabric
at two RGBA16F pixels per clock. It is built in ASAP7 at 960 MHz as a spine with four copies of one
hardened bank partition (`rop_bank`, two lanes and six macros) placed R0, MX, MY and R180 around it.

<img src="runs/top_place.png" width="260" alt="placed top level, run C1: spine cells in the middle column, bank outlines on both sides">

The picture is the placed top level of run C1: the spine's cells in the middle column and the four
bank outlines around it.

**Status: not signed off.** The bank is routed to GDS and has had one whole `signoff run` (run R1):
every check passes except its static IR drop and the comparison of its final netlist with the RTL.
The top level is placed on its designed floorplan at 960 MHz and has its scan chains and clock tree,
but its global route overflows under the quad pins (run P3), so it has no routed layout or sign-off
run yet. Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures are from run C1 (commit 5d97110, `make check` in a clean clone, recorded in
`runs/c1_clean_checkout.rst`) and run R1 (commit 4455442, the routed bank and its whole sign-off run,
`runs/r1_bank_routed.rst`). Timing at placement uses ideal clocks.

| target | specification | measured | where |
|---|---|---|---|
| clock | 960 MHz (1041.7 ps) at SS, 5% OCV, 30 ps uncertainty | bank +7.4 ps routed and extracted; top +15.8 ps at placement | R1, C1 |
| hold, SS and FF | no violation | bank +22.8 ps at SS, +8.2 ps at FF; top not routed | R1 |
| throughput | at least 7.97 fragments per clock | 7.9948 | C1, bench workload run |
| resolve | 1,024 clocks a tile | 1,024 | C1, bench workload run |
| resolve latency | at most 12 edges, every bank | 11 at each of the four banks | C1, bench idle run |
| bank cells | about 21,000 (the limits' `cells` is 42,000) | 19,154 at synthesis, 28,548 routed | C1, R1 |
| top cells | about 18,000 (the limits' `cells` is 36,000; the size check allows 1.5 times it) | 36,535 at synthesis, size check passed | C1 |
| SLVT | at most 32% at each level | bank 15.5% routed, top 0% at placement | R1, C1 |
| bank utilization | 53% final | 52.6% routed | R1 |
| bank aspect | height 1.6 x width | 1.622 (79.92 x 129.60 um) | C1 |
| channels | at most 12 um | 11.88 um | C1 |
| idle power | at most 15% of full load | 3.79% (1.756 of 46.35 mW), an estimate on the placed netlists | `make idle-power` at ddd5009 |
| static IR drop | bank 0.5%, top 2.5% | bank VDD 1.155%, VSS 1.738% (open); top not measured | R1 |
| DRC, LVS | clean | bank clean; top not routed | R1 |

`LANES_PER_BANK` is 2: the bank's 19,154 cells at synthesis are the nearest to the planned 21,000.
The spine comes out at twice its planned size (see `runs/c1_clean_checkout.rst`).

## Using it

```
make check          # the landing checks, as CI runs them (about 14 minutes)
make bench          # the twelve bench runs on the RTL
make model-test     # the reference model's unit tests
make place-bank     # bank: synthesis, floorplan, power grid, placement
make final-bank     # bank: scan, clock tree, routing, fill, GDS (build/rop_bank/final.gds)
make views-bank     # bank: LEF, Liberty per corner, netlist and SPEF for the top
make place-top      # top level, after the bank
make cts-top        # top level: scan chains through the banks, clock tree
make idle-power     # idle against full-load standard-cell power
make prove-fold-bank prove-fold-top   # proof of the reset fold ahead of clock gating
```

`.ci/run` installs what the checks need and runs `make check`. `build/` is the output folder; it may
be a link to a cache folder.

The project needs these tools, as installed on the `chip` machine: `signoff` 1.6 (the sign-off
command; only its SIGNOFF PASS signs the design off), Yosys 0.69 with `read_slang`, OpenROAD 26Q2,
Verilator 5.046, Icarus Verilog 13, KLayout 0.30 and Python 3 with numpy. The ASAP7 platform files
are read where they lie in `$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review, flow notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM macro models |
| `model/` | bit-exact Python reference model and its unit tests |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts by stage, make fragments, floorplan check |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |

## Open items

- The bank's IR drop (its grid reaches the macros' M4 bars only from M5) and its rtl comparison.
- Routing of the top level: global routing overflows in the spine under the quad pin zone (run P3),
  then GDS and the whole `signoff run`. Hold on the top's scan hops is not repaired.
- The scan shift simulation through every chain, flat timing across both levels, idle power on the
  final netlists, IR drop at the top.
- Coverage is not yet part of CI; a run outside CI gave 100% of lines and 99.4% of branches.
- The reset-fold proof runs outside CI because it takes about 17 minutes on the top level.
- RTL freeze is not declared.

## Known weaknesses

- Three mutants survive at the top level (27 of 30 caught, 19 of 20 in control logic): `wake_next`
  stuck at 1 in `rop_bank_wake` (power only, no port changes), the hold input of one wire station's
  enable mux (it changes `rreq_index` only on clocks without a request) and the `!scan_en` term in
  `rop_sram_64x64` (the bench never raises `scan_en`, because a clock with `scan_en` at 1 loses the
  tile state in the netlists). signoff's proof timed out on the first two.
- The one-lane setting (`LANES_PER_BANK = 1`) elaborates with five macros a bank but does not
  work: both pixels of a pair sit in different words of the one revealage macro, so the odd pixel is
  not returned, and the spine assumes two lanes a bank.
- Icarus cannot compile the RTL's variable indexes into multi-dimensional packed arrays, so the
  four-state check runs on the RTL as Yosys elaborates it (`make fourstate`).
- The spine is twice its planned size, and its column is dense for routing.
