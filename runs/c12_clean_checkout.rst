C12: the landing checks from a clean checkout at the end of the session
=======================================================================

``.ci/run`` ran in a fresh clone of commit 2462965 with an empty ``HOME``, with the machine
otherwise idle, from 03:53 to about 04:17 UTC on 2026-12-26 (the steps' own times add to
1,405 s)::

    checks: 20 passed, 0 failed

Step times: model tests 16 s; lock, design, bench, mutants and coverage 223 s at the top and 108 s
at the bank; four-state check and its fault case 9 s; one-minus-alpha enumeration and its fault
case 27 s; reset bypass proof and its fault case 0 s; bank placement, early sign-off, floorplan
check and its fault case 506 s; top placement 396 s; the five bad pin plans 42 s; bump feed
points and fault case 3 s; top floorplan check and its fault case 14 s; early sign-off of the top
61 s.

Against C11 (475f0b0), 2462965 moves the router marker count of both route stages and
``route_fix`` into a shared procedure and the correlation scripts' Liberty lists into another;
CI reaches neither. Later commits change documents and records only.
