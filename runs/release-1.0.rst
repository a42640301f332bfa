Release 1.0
===========

Release 1.0 is commit 0df013e. Its design and scripts are those of 30bbcd8
and the commits after it add sign-off configuration, views, checks and
documents only.

Clean rebuild
-------------

``make signoff`` in a fresh clone of bc3f814, with an empty ``build/``, rebuilt
synthesis, the layout with its ECO stage, the GDS and the hand-off views, then
ran sign-off, the project's checks and the model check. It ended with exit 0
after 41 minutes.

::

  PASS  rebuilt      3 of 3 items passed, 1 s
  PASS  slack        42 of 42 items passed, 223 s
  PASS  faults       3 of 3 items passed, 183 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sbr: 32 passed; not applicable: frozen, levels
  cross-domain report: pass
  clock arrival report: pass
  targets: pass
  SCAN SHIFT PASS (16 chains, 1372 shift cycles of 40.0 ns)
  reset X on rtl: pass
  reset X on synth: pass
  reset X on final: pass
  gating count: pass
  SCAN ENABLE PASS
  MODEL CHECK PASS: every timed port within 40 ps of the flat block

Its figures equal those of ``closure-c7-outline`` to the last digit (setup
+0.22485 ns, hold +0.080518 ns, power 36.685 mW, die 6.0667 mm2), so the flow
repeats exactly at its pinned thread counts. The committed LEF and Liberty
models equalled the rebuilt ones.

Release run
-----------

``signoff run signoff/sbr.toml --release`` in the same clone, moved on to
0df013e (one run record added), on that build:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  drc          3 of 3 items passed, 1168 s
  PASS  faults       3 of 3 items passed, 217 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sbr: 32 passed; not applicable: frozen, levels

The release left out the kit's extra DRC rules, as it does above 10,000 cells,
and density was not checked. The run took 23 minutes.
