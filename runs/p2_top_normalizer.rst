P2: top placement misses in the normalizer
==========================================

The first placement of the spine missed by far more than the bank::

    wns max -177
    tns max -100.4 ns (1,416 failing endpoints)

Of the failing endpoints, 600 ran from the color dividers into the output buffer entries, 416 from
the alpha subtraction into the same entries, 285 between divider stages and 115 from the response
select into the normalizer. The worst path ran through the divider's rounding carry chain (about
twelve NAND and NOR levels) and then the buffer's write mux, about 1,160 ps of logic in one clock.

Reading the log showed that this synthesis had started before the last rewrite of the divider, so it
timed an older RTL. A wire-less check of the current RTL with the flow's recipe gave +180 ps in the
normalizer. We still moved the rounding into the divider's fifth stage, so that the normalizer hands
the output buffer finished, registered values and that stage is only wire. The latency stays at 11
edges from the request register to the output register.

The rerun (C1) met timing at placement.
