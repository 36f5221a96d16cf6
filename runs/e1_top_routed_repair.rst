E1: repair trials on the routed top of run T3
=============================================

Trial E1 (``/var/cache`` scratch folder, not a build stage) read the routed database of run T3
(``route.odb``, bank views of run R5 as T3 had them), extracted it with the kit's RCX rules, and
tried three ways to repair setup on it. T3 read -80.4 ps at SS after routing against -1.4 ps after
its global-route repair.

.. list-table::
   :header-rows: 1

   * - attempt
     - what ran
     - result
   * - E1a
     - ``repair_design`` with ``scan_en`` and ``test_mode`` released, ``repair_timing`` setup and
       hold, legalization of new and resized cells only (others locked), wires of 1,036 changed
       nets destroyed, incremental global route, ``detailed_route``
     - 809 cells added, 917 changed or moved. The detailed router took the whole design again
       (track assignment over 221,245 vertical wires, 24 GB) and stopped with
       ``checkConnectivity break, net quad0_data[287]`` after ``pin not visited`` on about ten nets.
   * - E1b
     - ``repair_timing -setup -sequence vt_swap`` on the extracted routes
     - ``Signal 11`` in ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster`` by
       the resizer's flavour move, in its first pass.
   * - E1c
     - the project's own swap (``flow/top/eco.tcl``): cells on the 343 paths under 10 ps at SS,
       the clock network left out, moved one flavour faster (RVT to LVT, LVT to SLVT) by
       ``swapMaster``; hold checked at SS and FF after the pass
     - one pass, 1,745 cells swapped, none taken back for hold

Figures of E1c, from the stage's report on the same extracted routes (the kit's cells of the three
flavours differ only in their implant layers, so no wire moves):

.. list-table::
   :header-rows: 1

   * - figure
     - routed (T3)
     - after the swap
   * - setup WNS at SS
     - -80.4 ps
     - -11.9 ps
   * - setup TNS at SS
     - -5,892 ps
     - -34.3 ps
   * - hold WNS at SS
     - +21.7 ps
     - +21.1 ps
   * - hold WNS at FF
     - +2.4 ps
     - +2.4 ps

The second pass found no cell left to swap on the remaining paths, which was not analysed on T3.
E1c became the ``eco`` stage between ``route`` and ``final``. It fails if anything other than a
flavour changed. Sign-off did not run on the trial's database.

Bank pin slew
-------------

A static timing session on T3's final database and SPEF (SS, bank views of R5) read the slew at
the 1,104 input pins of the four bank copies:

.. list-table::
   :header-rows: 1

   * - slew over
     - 40 ps
     - 60 ps
     - 100 ps
     - 150 ps
     - 200 ps
     - 300 ps
   * - bank input pins
     - 1,072
     - 884
     - 722
     - 587
     - 511
     - 360

The worst were ``u_bank_sw/cfg_clear_rgba[44]`` at 628 ps and ``u_bank_ne/scan_in[0]`` at 495 ps,
driven from the south pins by one BUFx2. The bank views' setup and hold constraints are scalars
(``setup_rising`` of ``scan_in[0]`` at SS is -33.4 ps, with no slew index), so the top read that
path at +70.8 ps while flat timing read -31.6 ps. The bank views now carry a 150 ps
``max_transition`` on every input pin, which the top's repair and sign-off's electrical check read.
