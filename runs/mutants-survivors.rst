Mutant survivors and their proofs
=================================

The sign-off mutants check passes its bars on both designs. It still leaves
five survivors on ``sbr`` and two on ``sbr3`` that the bench does not catch
and that the check's own proof (about a minute each) did not decide. Each had
been judged equivalent by reading the RTL. We took each one to the
equivalence checker with a larger budget and recorded its answer. No bench
test was added and the RTL was not changed.

Survivors
---------

We ran ``signoff run signoff/sbr.toml --only lock,design,bench,mutants``
(signoff 1.6d, default seed, CPUs 0 to 3) on commit 69c5f99 into
``build/signoff/sbr-mutants``, and the same for ``sbr3`` into
``build/signoff/sbr3-mutants``. Both passed design, bench and mutants, with
the bench figures as before.

======  =========  ===========  =============  ==============
design  bench (s)  mutants (s)  tti_in_cycles  tti_out_cycles
======  =========  ===========  =============  ==============
sbr     245        884          5,784          960
sbr3    266        890          5,785          960
======  =========  ===========  =============  ==============

The check names a mutant by the net that it reads, so we traced each survivor
in ``mutants/mutated.v`` to the register or loop index that it changes. Every
one sits in a single pipeline. Its patch under ``tests/mutants/`` makes the
change in that pipeline alone, through a ``MUTATED`` parameter that
``sbr_top`` sets for one value of ``p``.

======  ======  =======  ======================================  =====================================================  ===================================
design  number  draw     place                                   change                                                 patch
======  ======  =======  ======================================  =====================================================  ===================================
sbr     8       all      ``sbr_rate_match.sv:170``, pipeline 1   bit 4 of ``remaining - 2`` inverted for parity 1       parity_one_remaining_bit_four
sbr     11      all      ``sbr_clock_gate.sv:9``, pipeline 0     pin SCE of ``gen_target[2].u_gate_target`` stuck at 1  gather_target_gate_test_enable_high
sbr     17      all      ``sbr_rate_params.sv:166``, pipeline 1  ``steps == 14'd0`` stuck at 0 in ``bad_context``       params_zero_steps_unflagged
sbr     98      control  ``sbr_spread.sv:207``, pipeline 0       ``read_word[2]`` never reset                           spread_read_word_unreset
sbr     106     control  ``sbr_spread.sv:252``, pipeline 0       ``queued[1] != 2'(DEPTH)`` stuck at 0 in ``full``      spread_full_ignores_stream_one
sbr3    23      all      as sbr 17                               as sbr 17                                              params_zero_steps_unflagged
sbr3    106     control  as sbr 98                               as sbr 98                                              spread_read_word_unreset
======  ======  =======  ======================================  =====================================================  ===================================

The check's note says that ``read_word`` is never reset. Only the register
of stream 2 lost its reset in the mutated netlist, so the patch changes that
one.

How the proofs run
------------------

``make mutant-proof-NAME`` (``DESIGN=sbr3`` for the derivative) applies the
patch to a copy of ``rtl/`` in the build folder and writes the copy as
generic gates. The gates are proved twice, first against the reference of the
mutated copy, which shows that they are the mutant, and then against the
reference of the original RTL, which is the proof. Both proofs start from
both resets with scan held off, as the netlist proofs do, and compare every
output and every macro pin in every cycle. The target passes only when both
answer equivalent.

``make mutant-unit-proof-NAME`` makes the same two proofs on the unit that
holds the mutant, with the unit's inputs free. A pass there holds for any
surroundings, so it covers every pipeline of both designs.

Each kind must fail on a mutant that changes an output. ``make
mutant-proof-fails`` proves ``ahb_window_error_outside_window`` (``window``
inverted in ``window_error``, caught by the bench), and ``make
mutant-unit-proof-fails`` proves ``params_minimum_carry_inverted``
(``steps_below_data`` inverted, also caught). These two targets pass only
on an answer of not equivalent, and they passed on the files of commit
e4c6c1b:

===========================  =========  ==================================================
run                          gates (s)  proof against the original RTL
===========================  =========  ==================================================
mutant-proof-fails           79         not equivalent at ``ahb_hresp`` in frame 10, 11 s
mutant-unit-proof-fails      1          not equivalent at ``stream_length[0]`` in frame
                                        20, 3 s
===========================  =========  ==================================================

The tools' notes (section "Mutant proofs") give the settings. Every proof
had a budget of 900 s and ran with two threads, two proofs at a time on
CPUs 0-1 and 2-3. The build folders are ``build/sbr/mutants`` and
``build/sbr3/mutants``.

Results
-------

======  ======  ========================================  =========  ================================
design  number  run                                       gates (s)  proof against the original RTL
======  ======  ========================================  =========  ================================
sbr     8       top, parity_one_remaining_bit_four        77         no answer, search ended at 717 s
sbr     8       top, same, 2,700 s and four threads       84         no answer, search ended at 1,879 s
sbr     11      top, gather_target_gate_test_enable_high  74         no answer, search ended at 699 s
sbr     17      top, params_zero_steps_unflagged          51         no answer, search ended at 728 s
sbr     17      unit ``sbr_rate_params``                  1          **EQUIVALENT**, 21 s
sbr     98      top, spread_read_word_unreset             66         not equivalent, 10 s
sbr     106     top, spread_full_ignores_stream_one       66         no answer, search ended at 722 s
sbr     106     unit ``sbr_spread``                       11         no answer, search ended at 839 s
sbr3    23      top, params_zero_steps_unflagged          85         no answer, search ended at 783 s
sbr3    23      unit ``sbr_rate_params``                  1          **EQUIVALENT**, 21 s
sbr3    106     top, spread_read_word_unreset             98         not equivalent, 18 s
======  ======  ========================================  =========  ================================

The second run of 8 was made later on commit ced4760 with
``MUTANT_BUDGET_S=2700 TOOL_THREADS=4`` on CPUs 11 to 14, beside other
runs. Its gates proof again answered equivalent, in 84 s.

Every gates proof answered equivalent. Each run without an answer used up
its share of the budget in the search for a relation between the registers
of the two designs, and found no run that parts them either. The tools' log
excerpts hold the verdict lines of every run.

Zero steps (17, and 23 on sbr3)
-------------------------------

The unit proof passed in 21 s on 535 compare points, from ``rst_n`` held for
four ``clk_core`` cycles, with ``scan_en`` at 0 and every other input free.

``sbr_rate_params`` has no parameter that the pipeline count sets, so the
proof is the same unit on both designs, and it holds for any sequence of
context loads. The reading agrees. With S = 0 the test N_data > 6S flags the
context already, because N_data is at least 1,920, and the test is always
made from the S of the same load. The mutant is proved equivalent on both
designs.

Stream 2 read word without reset (98, and 106 on sbr3)
------------------------------------------------------

The mutant is not equivalent. The checker's trace starts from a power-up in
which the mutant's ``read_word[2]`` holds 0x096 while the original's is reset
to 0. In frame 18 that value reaches the address of buffer macro 2 of
pipeline 0 (bit 7 of ``B_ADDR`` of that two-port macro), while ``sending``
and ``b_ren[2]`` are still low.

The state is reachable, at any power-up or after a core reset during a TTI.
The difference stays on the address of a macro that is not enabled, though.
The spreader loads ``read_word`` at the start of every TTI, before it raises
``b_ren``, so no read and no port sees the stale value, and no bench test can
catch it. The mutant stays listed as not proved, with that reason. It is the
kind that the check sets aside by rule where its own analysis finishes.

No answer (8, 11, 106)
----------------------

These stay listed as judged equivalent by reading and not proved, each with
a top-level budget of 900 s. The reading for each is:

- Parity 1 remaining (8). The inverted bit moves the parity 1 end flag by
  about eight steps. That flag only closes parity buffers, and parity 2 keeps
  pace with parity 1 within a symbol or two, so the buffers close at the same
  time.
- Gather target gate (11). With SCE high, the macro, base and width of
  buffer 2 are loaded in every cycle instead of at its completion. They
  follow the buffer's group and half and that half's code set, none of which
  changes while the drain holds the buffer, and the drain samples them only
  when it starts the buffer. On the unit alone the code set is a free input,
  so we did not try a unit proof.
- Full term (106). Whenever stream 1 is active, streams 0 and 1 are
  requested, granted and popped in the same cycles, so ``queued[1]`` equals
  ``queued[0]`` and the term of stream 0 decides ``full``. The proof on
  ``sbr_spread`` alone found no relation in 839 s either. A further trial on
  the unit, four threads and 600 s, in which the checker may choose the
  power-up of registers without reset after the reset (a weaker claim), also
  ended without an answer after 535 s.

Not done
--------

- No bench test was added, because no proof showed a difference that a port
  can see. The mutants check was therefore not run again, and the coverage
  check was not run.
- Larger budgets and hints were not tried for the runs without an answer.
- The mutant proofs are not part of ``make test``.
- The top-level proofs without an answer, the read-word proof on sbr3 and
  the unit proof of the full term ran on the working tree before commits
  663a610 (make include) and e4c6c1b (patches), whose jobs are the same.
  They were not run again on the committed files. The other rows above are
  from the committed files.
