==========================================
r28: release run of release 4.0, stopped
==========================================

What was run
============

Commit 8a2e79d from a clean clone into an empty build folder, with the lock
beside the checkout and an empty ``HOME``, as one command::

    make signoff THREADS=8

It started at 15:25 and was stopped at 16:43, in its ECO, before sign-off.

What it showed
==============

- ``make start`` ran in the background beside the implementation, as the
  target now runs it, and printed ``start: PASS``: release 3.0's final
  database rebuilt from d75052e repeats the committed digest, at 8 threads,
  with the machine shared.
- The implementation repeated trial t3 (``runs/r27_grade_trials.rst``) step
  for step: the same tree stage, the same routed database, and the same ECO
  rounds (the functional round's 186 cells, 16 hold cells at the fast
  corner, the slow session's setup repair going on without buffering after
  ``RSZ-0074``, 388 cells in the shift round at the fast corner).
- In the shift round's session at the fast corner, five antenna repairs left
  one pin: ``u_config/hold21622/A``, the input of a hold delay cell
  (``sg13g2_dlygate4sd3_1``) at the end of a long Metal2 run of
  ``u_config/pending_h[36]``, at a cumulative ratio of 245 against 200. Each
  repair added a diode that the router joined through Metal3, so the Metal2
  run never saw it. The session went on, as 8a2e79d has it, and every later
  session then repeated five repairs on the same pin, about four minutes
  each.

Why it was stopped
==================

With the pin left, sign-off's ``antenna`` check would fail, and the repeated
repairs put the run's end after the session's time. The run was stopped, and
the ECO took a split of such a pin behind an ``sg13g2_buf_4`` (2e2e111,
``flow/antenna_split.tcl``). Tried on the shift round's database of t3, the
split cleared the pin and left no antenna violation. t3's ECO was then run
again with it (``runs/r27_grade_trials.rst``).
