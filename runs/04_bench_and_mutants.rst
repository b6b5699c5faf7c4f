================================
Run 04: bench, coverage, mutants
================================

The sign-off command ran the bench, coverage and mutants on the RTL. It
decided that the bench is strong enough to put mutants into CI, and showed the
throughput.

Bench
=====

All ten runs passed (``signoff run signoff/fme.toml --only lock,design,bench``,
19 s for the bench). The workload run measured 536 cycles per macroblock
against the goal of 544 (figure ``bench_mb_cycles``). That is the 528-cycle
schedule plus the prediction-buffer reservation at the start of each
macroblock and one idle issue cycle between macroblocks. The RTL assertions
of the partition loop and of the ring's hold rule held in every run.

Coverage
========

The runs reached 99.9% of the RTL's lines and 99.6% of its branches, against
90% each. The uncovered branches are the default arm of the reader's group
decode, which no legal column reaches, and the test-mode arm of the reset
bypass, which the functional bench never takes.

Mutants
=======

Of 53 mutants drawn, 47 were caught, 2 were proved to change no output, 1 was
set aside by the tool's rule (a RAM's idle pins), and 3 survived. The bars
were met: 93.3% of the general draw against 85%, and 95% of the control draw
against 70%.

The three survivors got a better test or a written reason, as follows.

=====  ==================================================  ======================================
No.    Mutant                                              Outcome
=====  ==================================================  ======================================
4      ``u_win_rd.rd_men`` never reset                     A core reset in the middle of a search
                                                           was added to the ``core_reset`` run
                                                           (meta bit 11). The mutant still
                                                           survives. Its input is cleared through
                                                           ``iss_valid``, which has its own reset,
                                                           so the flop clears on the first clock
                                                           edge inside reset, and the one extra
                                                           read of the search copy is never
                                                           captured. No port can see it.
26     ``~skip_early_half`` stuck at 1 in the horizontal   It only clocks the horizontal filter
       filter columns' gate enable                         columns in motion-compensation rows
                                                           whose winner has x fraction 0, where
                                                           candidate 0 never selects their
                                                           samples. Only power differs.
112    ``align_tag[8]`` stuck at 0 in the centre           Likewise for the centre columns. Only
       columns' skip                                       power differs.
=====  ==================================================  ======================================

Mutants 26 and 112 act on clock-gate enables whose extra loads nothing uses.
The tool replaces such a mutant when its proof finishes, and here it did not
finish within its limit. No port-level test can catch them. They stay listed
as survivors.

The new test does reach state that the earlier bench could not: on a copy of
the RTL in which the sequencer's phase survives a reset, the old bench passed
and the new one failed on its watchdog.

Later draw
==========

After the reset bypass became a single mux cell (commit 97d0fcc) the draw held
a new survivor, number 20, which stuck the ring reset synchronizer's bypass
input ``A1`` at 1. Every run held ``test_mode`` low, so that input was never
used. A run of the ``ring_reset`` case with ``test_mode`` high was added, in
which the resets act from the pins and the ring's checks apply unchanged. On
the next draw (``signoff run --only lock,design,bench,mutants``, eleven runs)
mutant 20 was caught, and survivors 4, 27 (the former 26) and 112 remained,
with the reasons above.

White-box checks
================

A wrapper bench in ``tests/whitebox`` was added at commit c7aa9ce, with two
checks of internal signals (``sram_reset`` and ``filter_gating``, listed in the
testbench description). On copies of the RTL with each survivor applied by
hand, the runs below failed, and on the RTL they pass.

=======  ==========  =========================================================
Mutant   Run         First error
=======  ==========  =========================================================
4        core_reset  ``sram_reset: enables 000101000 0.1 clk periods after
                     rst_n fell``, clk cycle 19402
27       workload    ``filter_gating: horizontal columns on in beat 0 of
                     macroblock 1, x fraction 0``, clk cycle 1327
112      workload    ``filter_gating: centre columns on in a motion
                     compensation row with x fraction 0``, clk cycle 1328
=======  ==========  =========================================================

The sign-off's design check refuses a bench that reads internal signals
(``bench/inside``), and its mutants run on a flat netlist, so these checks run
in CI (``make sim-whitebox``) and not in the sign-off bench. The three mutants
therefore still survive the sign-off's draw.
