C13: the landing checks from a clean checkout, beside run S3
============================================================

``.ci/run`` ran in a fresh clone of commit 558f22c with an empty ``HOME``, from 05:42 to 06:06 UTC
on 2026-12-26, at the lowest scheduling priority beside run S3's bank step (the steps' own times
add to 1,412 s)::

    checks: 20 passed, 0 failed

Step times: model tests 23 s; lock, design, bench, mutants and coverage 239 s at the top and 112 s
at the bank; four-state check and its fault case 9 s; one-minus-alpha enumeration and its fault
case 27 s; reset bypass proof and its fault case 0 s; bank placement, early sign-off, floorplan
check and its fault case 526 s; top placement 346 s; the five bad pin plans 46 s; bump feed
points and fault case 3 s; top floorplan check and its fault case 15 s; early sign-off of the top
61 s.

Against C12 (2462965), 558f22c adds the repeaters on long nets into the banks in the top's
global-route stage (a449dcd), which CI does not reach, and a design review row.
