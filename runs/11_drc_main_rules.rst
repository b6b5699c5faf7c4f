=============================
Run 11: DRC with main rules
=============================

The whole sign-off of run 09 was stopped inside the kit's DRC deck, whose
extra rules run on one core and had not finished after 30 minutes on this
die. A release of a block over 10,000 cells leaves the extra rules out, so the
configuration now does the same (``[decks] extra_rules = false``), and the DRC
check was run alone on the GDS of commit 0968111
(``signoff run --only drc``).

The check passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2474 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist,
         RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: the kit's extra rules were not run: decks.extra_rules is false in
         a design of over 10,000 cells
         note: density was not checked

The back-end table took 1,132 s and the front-end table about 1,260 s, and the
wells table ran in deep mode for most of the 2,474 s. Neither the extra rules
nor the density rules were run. The GDS writer produces some records longer
than 0x8000 bytes, which KLayout reads as unsigned with a warning.
