==================
Ecru-PGV mutants
==================

Sign-off's mutants check changes one bit of one operator, condition, constant or register of the RTL at a time and runs the block testbench on each change. It draws 30 mutants over all modules and 20 more in control logic, and a mutant is caught when a bench run fails or hangs. This note gives the outcome with release 1.4's merged bench, the mutants that survive it, and the proof or test that answers each of them.

Outcome
=======

The runs below used the bench of commit 594c2d1, with its eight runs, and sign-off's default draw (``signoff run signoff/ecru_pgv.toml --only mutants``, and the same for ``signoff/pgv_port.toml``).

==========  ==========================  ===========================
level       all (at least 85%)          control (at least 70%)
==========  ==========================  ===========================
ecru_pgv    27 of 30 caught (90%)       19 of 20 caught (95%)
pgv_port    30 of 30 caught (100%)      20 of 20 caught (100%)
==========  ==========================  ===========================

At the top, one further mutant was proved equivalent by sign-off and two were set aside by its rule on RAM pins and scan mode, and each was replaced by a new draw.

Release 1.5's configuration (``ecru_pgv_eco``) draws the same way on the patched RTL with the patched bench and its nine runs. In run release-1.5 it caught 27 of 30 and 19 of 20, and the survivors are the four below, drawn in the same modules as release 1.4's. Two mutants fell in the patched slave (a bit of ``seed_low`` and a bit of the alias's holding register), and the privilege run caught both. The read-and-clear run (``+test=clear_all``) catches three mutants: a bit of the alias's holding register, the statistics pop of port 0's window and the ``out_taken`` term of a statistics slice. The partition has no survivor.

Survivors at the top
====================

======  ==============================================  ========================================  ==================================  ==================================
mutant  module and line                                 kind                                      answer                              evidence
======  ==============================================  ========================================  ==================================  ==================================
8       ``pgv_slice.sv:63``, in                         drawn over all modules: ``rst_n`` stuck   proof ``slice_gate_shut_in_reset``  ``make prove-mutants`` passes, and
        ``u_verdict_arb.g_port[1].g_span[0].u_slice``   at 1 in ``~rst_n`` at the force-open      at the statistics side's outputs    its bad copy fails
                                                        input of the slice's data clock gate, so
                                                        that gate stays shut in reset
17      ``pgv_sync.sv:17``, in                          drawn over all modules: the second stage  proof                               ``make prove-mutants`` passes, and
        ``u_cdc.u_fabric_held_sync``                    of the ``fabric_held`` synchronizer       ``fabric_held_stage_stuck_1`` at    its bad copy fails
                                                        stuck at 1                                the crossing's outputs
32      ``pgv_front.sv:801``, in ``u_port3.u_front``    drawn over all modules:                   test: the configuration port check  ``make bench-mutants``: every run
                                                        ``seed_tx_grant`` stuck at 0 in           of the partition, in the            passes on the RTL, and the
                                                        ``write_waiting``, so a seed write is     configuration run                   configuration run fails on the
                                                        taken a cycle late                                                            mutant
100     ``pgv_sync.sv:21``, in                          drawn in control logic:                   proof ``fabric_held_one_stage`` at  ``make prove-mutants`` passes, and
        ``u_cdc.u_fabric_held_sync``                    ``stage[STAGES-1]`` read as               the crossing's outputs              its bad copy fails
                                                        ``stage[0]``, a synchronizer of one
                                                        stage
======  ==============================================  ========================================  ==================================  ==================================

Each survivor is named as sign-off's mutants list of release 1.4 names it. Mutants 8, 17 and 100 change no output of their block after the reset sequence, so no bench run can catch them, within the limits given below. Mutant 32 breaks a rule of the partition's configuration port, which a check of that port catches, but the top hides the change.

Mutant 8 leaves stale data in a slice of port 1's statistics path while the slice's valid is low. The record queue behind it, whose entry gates are forced open in reset, copies that data into its empty entries, and the bank's pipeline registers copy the queue's head in reset too. Every one of them is loaded again behind a valid before it is used, so no counter and no port changes. The proof below shows this at the outputs of the verdict arbiter and the four statistics banks, with the macros' pins among the outputs.

Mutant 32 takes every seed write to port 3 one cycle late. Both seed copies are written in the same cycles as before, but ``cfg_ready`` rises two cycles after the last write in place of one. The interface specification (Partition ports, Configuration and statistics ports) fixes that cycle:

   A request is written to its macros while it is offered, and ``cfg_ready`` takes it in the cycle after its last write, so ``cfg_ready`` is low while no request is offered and while the partition is in reset or clears its memories.

The specification (Memories) gives each macro port its slots:

   Every macro port has fixed slots. The RX seed copy and both window macros are read at edge 1 of each RX segment, and the TX seed copy one cycle after a descriptor is accepted. First beats and descriptors come at most every second cycle, so every pair of cycles has a free slot in each macro. Seed writes, window configuration writes, window write-backs and the clearing after reset use free slots, and a configuration write goes ahead of a write-back.

Together they fix the cycle of ``cfg_ready`` at the partition's ports: a write offered while its slot is free lands in that cycle, and ``cfg_ready`` follows in the next. The specification does not leave the difference free, so mutant 32 is a fault of the partition. At the top, the request only waits one cycle longer in the last slice of the configuration path. The crossing lets one request into that path at a time, and the next one reaches the slice more than ten core cycles later, so no port of the top shows the delay. The configuration port check below catches it at the partition's own ports.

Proofs at a block's outputs
===========================

``formal/mutants/prove_mutants.py`` writes a copy of the block in which only the mutated instance takes a mutated copy of its module, and asks the solver whether any output of the two blocks can differ after the reset sequence. Both copies start from zeros, as sign-off's own proofs do, and share every input. The solver first merges the signals that it can prove equal in both copies by induction, and then searches the rest for a reachable difference. Each bad input is a copy that does change the block's behaviour, and its proof must fail.

================================  ================  ===============================  ==========  ========
proof                             block             copy                             outcome     time
================================  ================  ===============================  ==========  ========
``fabric_held_stage_stuck_1``     crossing          mutant 17                        passes      56 s
``fabric_held_one_stage``         crossing          mutant 100                       passes      83 s
``slice_gate_shut_in_reset``      statistics side   mutant 8                         passes      357 s
``fabric_held_stuck_0``           crossing          bad input                        fails       8 s
``slice_record_flipped``          statistics side   bad input                        fails       308 s
================================  ================  ===============================  ==========  ========

The times are wall-clock times of single-threaded runs on the build machine, with other jobs running beside them. ``make prove-mutants`` took 8 min 17 s and ``make prove-mutants-bad-input`` 5 min 17 s, almost all of it in the statistics proofs' first step.

The crossing
------------

Mutants 17 and 100 make the core half of the crossing confirm a reset before the fabric half has reported that it is held. Each reset holds both halves for at least 32 ns, and the confirmation exchange ends well inside that time, so the core half's acknowledge only falls a few cycles early, at a time when the fabric half already sees the reset and ends any transfer with ERROR either way.

The environment (``formal/mutants/cdc_miter.sv``) gives what the top gives the crossing:

* both resets are low from the start, and each reset is held low for at least 15 fabric_clk edges whenever it falls (the 32 ns minimum less a cycle for its synchronizer),
* the clocks toggle one at a time, with two or three core_clk toggles between fabric_clk toggles, which covers every phase of 941 ps against 2 ns,
* every input changes only just after a rising edge of its own clock.

The port, connection, request and response words are driven with one free bit each, repeated over the word, because each of their bits is a register loaded by one enable and read only at its own output bit. The outputs are compared once both resets have been released for the first time.

The bad copy ``fabric_held_stuck_0`` has its synchronizer output stuck at 0, so that the core half never confirms a reset. Its counterexample has ``core_ready`` differ after a full reset sequence, which also shows that the environment lets the crossing leave reset and run.

The statistics side
-------------------

The block of mutant 8 is the top's reset pipeline (``u_reset``), the verdict arbiter and the four statistics banks, connected as the top connects them (``formal/mutants/stats_block.sv``). The macros are left out, and their pins are outputs of the block. Each macro takes its address only with ``ce`` and its write data only with ``we`` as well, so the proof compares the pins in that way. The pins are equal in every step, from the first, so the macros return the same data to both copies, and one free read data word per bank serves both.

The environment (``formal/mutants/stats_miter.sv``) holds the reset pin low at the start and for at least one core_clk edge whenever it falls, toggles core_clk in every step, and changes every input only just after a rising edge. The records from the partitions, the counter reads and the macros' read data are free and full width, because a bank adds the fields of a record. ``scan_en`` is held at 0. The block's outputs (``stat_ready``, ``read_ready``, the read response and the banks' ``cleared``) are compared once the reset pin has been released, and may differ only before then.

A comparison of the outputs and the macros' pins alone had not finished after 20 minutes, because the difference lies in registers that hold stale data until a valid loads them. The proof therefore compares more than the outputs, in every step:

* the data of each slice, queue entry and bank stage while it is valid, with a stage's record fields only for a record, since a read carries the queue head's stale fields along,
* each queue's count against its pointers and flags (``out_valid`` high exactly when the count is above zero, ``in_ready`` low when it is 16, and the count equal to the distance between the pointers).

With these, the first step of the solver proves every comparison. Without the queue's rule, the search that follows had not ended two minutes after the first step. A part of the comparison that did not hold would make the proof fail, as the bad copy shows.

The bad copy ``slice_record_flipped`` inverts bit 0 (the mismatch flag) of every record that passes the mutated slice. Its counterexample has the valid data of the two copies differ 17 steps (about eight core_clk cycles) after the start, so the environment carries records through the slice into the comparison.

What the proofs leave out
-------------------------

The proofs start from zeros, so a power-up state other than zeros is not covered before the first reset has acted. A later reset, after any traffic, is covered. Neither proof covers scan mode.

The configuration port check
============================

``formal/mutants/cfg_port_check.sv`` checks the partition's configuration port against the rules quoted above, and ``formal/mutants/cfg_port_bind.sv`` binds it into every instance of ``pgv_port``. It reads only the partition's own ports (``cfg_*``, ``rx_valid``, ``rx_ready``, ``rx_first``, ``txd_valid`` and ``txd_ready``), so it binds equally to a partition netlist. A first beat taken in one cycle takes the RX seed copy's and the window macros' slot in the next, and a descriptor taken in one cycle takes the TX seed copy's slot in the next. The check reports an error when any of these holds:

* ``cfg_ready`` is high in reset, in the 256 clearing cycles after it, or while ``cfg_valid`` is low,
* a seed write (op 0) is offered, after the clearing, in a cycle in which both seed copies' slots are free, and ``cfg_ready`` is low in the next cycle,
* a window write (op 1) is offered in a cycle in which the window macros' slot is free, and ``cfg_ready`` is low in the next cycle.

A write offered in a cycle with its slots taken is not judged, and neither are ops 2 and 3, which the top never sends. At the end of a run, each bound copy prints how many offered cycles it judged.

=======================================  ===============  ================================================================
run                                      design           outcome
=======================================  ===============  ================================================================
every run of ``design.json`` (eight)     RTL              each passes, and the check judges 1,614 offered cycles and finds none wrong
``+test=config``                         mutant 32        fails: the bench reports ``BENCH PASS``, and the check finds 12 wrong cycles in ``u_port3``, one for each seed write to port 3
``+test=config``, check left unbound     RTL              judged a failure, because no bound copy prints its closing line
``+test=config``, in Verilator           RTL              passes, with the same 829 cycles judged and none wrong
``+test=config``, in Verilator           mutant 32        the run stops at the first error (1.381 us), exit status 1
=======================================  ===============  ================================================================

The mutant's copy is made in ``u_port3`` alone: the partition and its front end are copied under new names, and a copy of the top instantiates the copied partition as ``u_port3``. The bench itself still reports ``BENCH PASS`` on the mutant, so it is the check alone that catches it. The Verilator rows come from a manual build with the check bound in, and ``make bench-mutants`` runs the simulator only.

The check can go into release 1.5's bench patch, since the bench is locked for release 1.4. Note that it cannot raise the top's mutants score. Sign-off's mutants run of the top compiles the bench against one flat netlist of the whole top (its mutated netlist has no ``pgv_port`` module), so the bound check has no instance there, and mutant 32 will survive that run again. Sign-off's mutants run of the partition keeps ``pgv_port`` with its ports, so there the check is bound, and it would catch a mutant of this kind.

Running the proofs and the check
================================

================================  ==========================================================================================
make target                       what runs
================================  ==========================================================================================
``prove-mutants``                 the three proofs that must pass, into ``build/formal/mutants``; an undecided proof fails
``prove-mutants-bad-input``       the proofs of the two bad copies, which must fail
``bench-mutants``                 every bench run with the check bound in on the RTL, and the configuration run on mutant 32
================================  ==========================================================================================

You can also run the proofs by hand, for example one of them with:

.. code-block:: sh

   python3 formal/mutants/prove_mutants.py --out build/formal/mutants --only slice_gate_shut_in_reset

Each script prints the outcome of every proof or run and ends with a line ``N passed, N failed``, where a proof or run counts as passed when it ends as expected.
