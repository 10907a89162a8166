==================
Ecru-PGV mutants
==================

Sign-off's mutants check changes one bit of one operator, condition, constant or register of the RTL at a time and runs the block testbench on each change. It draws 30 mutants over all modules and 20 more in control logic, and a mutant is caught when a bench run fails or hangs. This note gives the outcome with release 1.4's merged bench, the mutants that survive it, and why no test at the block's ports catches them.

Outcome
=======

The runs below used the bench of commit 594c2d1, with its eight runs, and sign-off's default draw (``signoff run signoff/ecru_pgv.toml --only mutants``, and the same for ``signoff/pgv_port.toml``).

==========  ==========================  ===========================
level       all (at least 85%)          control (at least 70%)
==========  ==========================  ===========================
ecru_pgv    27 of 30 caught (90%)       19 of 20 caught (95%)
pgv_port    30 of 30 caught (100%)      20 of 20 caught (100%)
==========  ==========================  ===========================

At the top, one further mutant was proved equivalent by sign-off and two were set aside by its rule on RAM pins and scan mode, and each was replaced by a new draw. The read-and-clear run (``+test=clear_all``) catches three mutants: a bit of the alias's holding register, the statistics pop of port 0's window and the ``out_taken`` term of a statistics slice. The partition has no survivor.

Survivors at the top
====================

======  ==============================================  ========================================  ================================  ============================
mutant  module and line                                 kind                                      answer                            run
======  ==============================================  ========================================  ================================  ============================
8       ``pgv_slice.sv:63``, in                         drawn over all modules: ``rst_n`` stuck   none: no port can show it, and    survived the mutants run of
        ``u_verdict_arb.g_port[1].g_span[0].u_slice``   at 1 in ``~rst_n`` at the force-open      no proof was made                 the top at 594c2d1
                                                        input of the slice's data clock gate, so
                                                        that gate stays shut in reset
17      ``pgv_sync.sv:17``, in                          drawn over all modules: the second stage  proof                             survived the mutants run of
        ``u_cdc.u_fabric_held_sync``                    of the ``fabric_held`` synchronizer       ``fabric_held_stage_stuck_1``     the top at 594c2d1, proved
                                                        stuck at 1                                                                  by ``prove_mutants.py``
32      ``pgv_front.sv:801``, in ``u_port3.u_front``    drawn over all modules:                   none: no port can show it, and    survived the mutants run of
                                                        ``seed_tx_grant`` stuck at 0 in           no proof was made                 the top at 594c2d1
                                                        ``write_waiting``, so a seed write is
                                                        taken a cycle late
100     ``pgv_sync.sv:21``, in                          drawn in control logic:                   proof ``fabric_held_one_stage``   survived the mutants run of
        ``u_cdc.u_fabric_held_sync``                    ``stage[STAGES-1]`` read as                                                 the top at 594c2d1, proved
                                                        ``stage[0]``, a synchronizer of one                                         by ``prove_mutants.py``
                                                        stage
======  ==============================================  ========================================  ================================  ============================

Mutant 8 leaves stale data in a slice of port 1's statistics path while the slice's valid is low. The record queue behind it, whose entry gates are forced open in reset, copies that data into its empty entries, and the bank's pipeline registers copy the queue's head in reset too, but every one of them is loaded again behind a valid before it is used, so no counter and no port changes. A proof would have to take in the verdict arbiter and a statistics bank with its macros.

Mutant 32 takes every seed write to port 3 one cycle later (``cfg_ready`` rises two cycles after the request in place of one), while both seed copies are written in the same cycles as before. At the top the request only waits one cycle longer in the last slice of the configuration path. The crossing lets one request into that path at a time, and the next one reaches the slice more than ten core cycles later, so no port shows the delay. A proof would have to take in the partition with its macros and the configuration path.

Proofs of the crossing's mutants
================================

Mutants 17 and 100 make the core half of the crossing confirm a reset before the fabric half has reported that it is held. Each reset holds both halves for at least 32 ns, and the confirmation exchange ends well inside that time, so the core half's acknowledge only falls a few cycles early, at a time when the fabric half already sees the reset and ends any transfer with ERROR either way.

``formal/mutants/prove_mutants.py`` proves this for each mutant. It writes a copy of the crossing whose ``u_fabric_held_sync`` instance takes a mutated copy of the synchronizer, and asks the solver whether any output of the two crossings can differ once both resets have been released for the first time. Both copies start from zeros, as sign-off's own proofs do, and share every input. The environment (``formal/mutants/cdc_miter.sv``) gives what the top gives the crossing:

* both resets are low from the start, and each reset is held low for at least 15 fabric_clk edges whenever it falls (the 32 ns minimum less a cycle for its synchronizer),
* the clocks toggle one at a time, with two or three core_clk toggles between fabric_clk toggles, which covers every phase of 941 ps against 2 ns,
* every input changes only just after a rising edge of its own clock.

The port, connection, request and response words are driven with one free bit each, repeated over the word, because each of their bits is a register loaded by one enable and read only at its own output bit.

The solver first merges the registers that it can prove equal in both copies by induction, and then searches the rest for a reachable difference. Both proofs pass, each in under 80 s. A third proof, ``fabric_held_stuck_0``, runs on a bad copy whose synchronizer output is stuck at 0, so that the core half never confirms a reset. It fails as it must, in a few seconds, with a counterexample in which ``core_ready`` differs after a full reset sequence, which also shows that the environment lets the crossing leave reset and run.

The proofs leave out what happens before the first reset has acted, and a start state other than zeros.

Run them with:

.. code-block:: sh

   python3 formal/mutants/prove_mutants.py --out build/formal/mutants

The script prints each proof's outcome and ends with a line ``N passed, N failed``, where a proof counts as passed when it ends as expected.
