======================================
Run 14: bench from random start states
======================================

Run 08 saw the functional bench fail on a scan netlist built in Verilator with
``--x-initial unique --x-assign unique`` and ``+verilator+rand+reset+2``. The
cause was not found then. These runs repeated it on the RTL and on the routed
netlist of run 09 (``final.v`` with the cells read from Liberty and the kit's
SRAM models), with the bench of commit 3e1c5fd.

Failure
=======

The failure is not confined to the netlist. The ``workload`` run failed from 4
of 30 random start states on the RTL (seeds 2, 11, 18 and 25) and from 3 of 31
on ``final.v`` (seeds 8, 18 and 12345), as listed below.

============  ======================  ======================
Build         Seeds tried             Failing
============  ======================  ======================
RTL           1 to 30                 2, 11, 18, 25
``final.v``   1 to 30, 12345          8, 18, 12345
============  ======================  ======================

On ``final.v`` at seed 12345 the first result beat of macroblock 0 was
``07fffffffe1c4210`` where ``00334821e412a6f2`` was expected, with 549
mismatches and 336 cycles a macroblock. Only the runs whose first macroblock
uses the reset configuration failed.

Cause
=====

The second stage of the core reset synchronizer, ``u_core_rst.stage2``,
started at 0. The fall of ``rst_n`` at 1 ns then gave the synchronized reset
no falling edge, and it stayed low until the release. A two-state simulator
applies an asynchronous clear only on the clear's edge or on a clock edge.
The ring's core copy (``u_ring.copy``) is clocked through ``u_copy_gate``,
whose enable is low throughout the reset, so those registers saw neither and
kept their random start values. The core then took a mask of 0001 and a wrong
lambda table. Just before the release, 221 of the 809 registers held in reset
still read 1: 215 copy bits and six SATD valid flags.

In silicon the clear pin of ``sg13g2_sdfrbpq`` acts on its level, so these
registers are cleared during the reset, and no start value reaches an output.
The fault is in the simulation of the first reset, not in the design. The
clock-gate latch model and the SRAM models were ruled out: a start state in
which a stray gated edge happens to clock the copy passes.

Fix
===

The bench holds ``test_mode`` high for the first 2 ns, around the first
assertion of both resets at 1 ns and before any clock edge. The bypass
multiplexers then pass the fall of each reset pin to every clear. With this
change the runs below all passed.

================================================  ==============
Runs                                              Passing
================================================  ==============
RTL, ``workload``, seeds 1 to 40                  40 of 40
RTL, all 11 runs, seeds 2 and 11                  22 of 22
``final.v``, ``workload``, seeds 1 to 20, 18,     23 of 23
8 and 12345
``final.v``, ``core_reset``, ``ring_reset`` and   3 of 3
``idle``, seed 12345
================================================  ==============

The earlier bench failed at RTL seed 2 and ``final.v`` seed 12345, as above.
The sign-off's own gate simulation runs every run from three random starts and
from all ones, and had passed 22 of 22 before the change; at the failure rate
above it could have failed on a later netlist.

Not checked
===========

A four-state start, in which X to 0 counts as an edge, was not tried with
random values. The candidates unit's simulation-only ``$error`` at
``fme_candidates.v`` line 304 has no reset qualifier. It fired in 3 of 30
random RTL starts in a trial bench that ran clocks before the first reset;
the bench above asserts the resets before the first clock edge, where it does
not fire. It is left as it is under RTL freeze.
