Two more DRC draws on the released layout
=========================================

The sign-off command's ``drc`` group runs the kit's deck on 80 of the die's 400 windows, drawn by
its default seed. Run ``release_03`` read only that draw. Two other draws were run on the same
layout (the build of ``release_03`` at commit 7a1be8b, not rebuilt), each with its own output
folder, five cores each, side by side:

.. code-block:: text

   signoff run signoff/snowfinch_mce.toml --only drc --seed 2 -j 5 --out build/signoff_drc_seed2
   signoff run signoff/snowfinch_mce.toml --only drc --seed 3 -j 5 --out build/signoff_drc_seed3

Both passed with no judged marker. The stock markers are those of rules that stock blocks of the
kit break too, which the command counts and does not judge.

=================  ==============  ==============  ==============
figure             default draw    seed 2          seed 3
=================  ==============  ==============  ==============
run                ``release_03``  this record     this record
windows read       80 of 400       80 of 400       80 of 400
judged markers     0               0               0
stock markers      27,111 (16)     26,388 (16)     28,037 (14)
(rules)
time               615 s (-j 10)   692 s (-j 5)    702 s (-j 5)
=================  ==============  ==============  ==============

.. code-block:: text

   PASS  drc          3 of 3 items passed, 692 s
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
           note: 26388 markers lie in 16 rules that stock blocks break too, and are not judged

The largest stock classes are the same in every draw (V4.M5.AUX.2 about 10,500, V2.M3.AUX.2 about
5,100, M1.S.2 about 3,500, LIG.S.4-5 about 3,200). The reports do not give the windows' positions,
so how far the three draws overlap was not determined, and at most 240 of the 400 windows have
been read. With no judged marker, the ECO stage had nothing to close.
