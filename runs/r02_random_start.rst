..
   ============================================================================
   r02_random_start.rst  Bench from random register starts
   ============================================================================

Run r02: bench from random register starts
==========================================

The bench run ``power_up_tables`` starts Verilator with random register
contents (``+verilator+rand+reset+2``). At commit 6bb3c0b it failed with
Verilator seeds 4, 8 and 15, although every run passed from zero and all-ones
starts. The bench printed, for seed 8::

   ERROR 1407.100 ns  ring: read of 010 gave 0131, expected 0004 under mask feff
   ERROR 62259.417 ns  turn 3: expected a muted turn, 8 of 400 bins answered (table -2)

and for seed 4 STATUS read 0x000C, a mode switch in progress right after
reset.

Two causes were found. The bench set its resets low at time zero, which is no
edge when the simulator starts the signal at zero, so flip-flops whose clock
was stopped never started their asynchronous clear. The core clock is stopped
by the clock switch during ``rst_n``, and the settings registers sit behind a
clock gate whose enable was random, so CONTROL.MODE_B kept a random value and
started a switch. The bench now raises its resets for 0.5 ns before asserting
them, and the settings clock gate is held open while ``rst_n`` is low, so the
registers also see the reset's clock edges once the core clock runs.

.. table:: Before and after (commit 62b1a09)

   ===============================  ===========  ===========
   Runs from random starts          Before       After
   ===============================  ===========  ===========
   Seeds 1 to 12, 15, 21, 33, 77    3 fail       all pass
   Runs per seed                    4            4
   ===============================  ===========  ===========

The four runs per seed were ``power_up_tables``, ``reset_core``,
``workload_a`` and ``mode_switch``. Gate-level simulation from random starts
has not been run yet.
