S5: S4's top again from the global-route stage, with the setup repair that removes no buffer
============================================================================================

Run S5 continued run S4's top at commit 865b335, in a fresh clone with a copy of S4's build
folder. ``make final-top`` found every stage before the global-route stage up to date by the
content of its inputs, and built the top again from the global-route stage, whose script
(``flow/top/groute.tcl``) is the only input that differs: its setup repair removes no buffer, and
it counts the pins over the slew limit on the estimate after repair (design review LR-36). It
started at 20:27:45 UTC on 2026-12-26 with nothing else running on the machine, and was stopped
by hand in the ``route_fix`` stage at 22:52 (below).

Global and detailed route
-------------------------

::

    groute          setup -65.3 ps at SS before repair; 168 repeaters on nets into the banks over
                    80 um, all kept; after repair setup +12.5 ps at SS, hold +11.6 ps at FF;
                    0 pins over the slew limit on the estimate; hold cells 2,679, repair 2,935
    route           4,986 s at 10 threads; markers by pass 31,094, 11,453, 9,914, 1,301, 205, 82,
                    20, 16, 15, 15, 6, 5, 5, 0: 0 markers on the last of its 14 passes

S4 reached 0 markers on its tenth pass from a global-route database with three cells fewer (the two repeaters and one hold cell); the
router does not repeat itself (design review LR-23), and S5 had no pass to spare.

``route_fix``
-------------

On the extracted routes ``route_fix`` found no bare port, no marker and one net over the slew
limit at SS::

    slew: input_repeater_net9166, driver input_repeater9338/Y

It is the second half of S4's net: the repeater that the global-route stage put halfway on the
scan input ``u_bank_ne/scan_in[2]`` (a ``BUFx4f_ASAP7_75t_SL`` at x = 142.4, y = 112.5 um) drives
92 um of wire north to the pin at y = 204.3 um. Extracted, the pin reads 151.5 ps against its
150 ps limit, where the estimate read 87.8 ps, 1.73 times (``runs/s5_top_slew_nets.txt``): the
largest ratio over the 889 bank input pins with an estimate above 40 ps, whose median is 0.91 and
99th percentile 1.38. No uniform margin on the estimate singles that one net out; S4's largest
ratio was 1.52. The stage added a buffer beside the repeater and ran the detailed router on the
whole layout from 21:59. At 80% of its first pass it held 677 markers, and then it stopped::

    [ERROR DRT-1231] Pin gen_station\[2\].u_response.q\[152\]$_DFF_P_/SE does not have access point

This is the first stop on record that is not in a normalizer's divider. The pin is the scan
enable of a flop in the response wire station of bank 2, and the change did not touch its net.
The stage then began its second session, with that pin's net routed afresh: 772 markers after
the first pass, 776 after the second, and in the third, at 22:52, a stop at another pin that no
change touched::

    [ERROR DRT-1231] Pin u_normalizer_even.alpha_q\[0\]$_SDFF_PP0_/SE does not have access point

The run was stopped by hand at 22:52 UTC as its third session began, since the session could not
have reached the top's sign-off.

Correlation
-----------

``make correlate-top`` and ``make correlate-slew-top`` on S5's routed top (``route.odb`` and
``route_extracted.spef``; ``runs/s5_top_correlation.txt``): the extraction reads setup -28.2 ps at
SS and hold +3.6 ps at FF, where the flow's estimate read +3.7 and +8.3 ps on the same routes.
