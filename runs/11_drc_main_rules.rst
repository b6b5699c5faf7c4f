=============================
Run 11: DRC with main rules
=============================

The whole sign-off of run 09 was stopped inside the kit's DRC deck, whose
extra rules run on one core and had not finished after 30 minutes on this
die. A release of a block over 10,000 cells leaves the extra rules out, so the
configuration now does the same (``[decks] extra_rules = false``), and the DRC
check was run alone on the GDS of commit 0968111
(``signoff run --only drc``).

===========================================  ==========  ================
Table of the deck                            Markers     Run time
===========================================  ==========  ================
Back end (metals, vias, top metals)          0           1,132 s
Front end (active, poly, contacts)           0           about 1,260 s
Wells (deep mode)                            -           not finished
===========================================  ==========  ================

The wells table was still in its connectivity setup after more than 20
minutes when this record was written, so the ``drc`` check has no verdict
yet. It is open until one whole run gives one. The GDS writer produces some
records longer than 0x8000 bytes, which KLayout reads as unsigned with a
warning. The markers above were counted in the deck's own report files.
