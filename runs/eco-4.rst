eco-4: Release 1.1 ECO with the Well Fix
=========================================

eco-4 repeated the ECO of eco-3 on the same rebuilt release 1.0 database, at commit
a89058c, whose patch fills the sites that the removed gates leave and whose route script
is the committed one (it restores ``dont_touch``, tap status and block properties). It ran
``make eco1-final`` in a work folder of its own, with the 1.1 synthesis of eco-3, and then
``signoff run`` with the ECO configuration's paths set to that folder and only
``placement``, ``frozen``, ``routing`` and ``drc``. The other checks were not run.

.. code-block:: text

   ECO1 cells: 183 added (55 spare), 0 moved, 21 removed, 220 fillers removed, 168 fillers added
   ECO route: 7 markers
   ... held nets among them: {hwdata[27]} _29016_ net5585 _05102_ net8810 net8446 net8320
   ECO route: 0 markers
   ECO compare: 52253 held nets identical, 0 differ; 201 of 222 listed nets wired
   ECO route with held wires done in 19.2 min, 7 held nets released
   PASS  placement    4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   FAIL  routing      fail rules/Corner_Spacing/M2: 13 ... fail rules/Corner_Spacing/M3: 18 ...
   FAIL  drc          fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
                      fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The 44 well width errors of eco-3 are gone, so the sites of the removed gates were their
cause. The corner spacing errors remain (31 in the routing check, 6 in the DRC windows),
again each between a new or released net and a held one, for instance
``spare_dtlb_tielo_y`` against ``_05189_`` at (40.956, 99.837) um as in eco-3. The frozen
check passed with the listed gates: 167 cells added, 21 removed, none moved or resized,
232 nets rerouted, all within the ECO's goals.

.. table:: eco-3 against eco-4

   =============================  ===========  ===========
   Figure                         eco-3        eco-4
   =============================  ===========  ===========
   Fillers added                  137          168
   Held nets released             6            7
   Route time (12 threads)        17.6 min     19.2 min
   Nets rerouted (sign-off)       231          232
   Corner spacing, routing check  35           31
   Corner spacing, DRC deck       12           6
   Well width, DRC deck           44           0
   =============================  ===========  ===========

The kept-wire route stays open on its corner spacing (``signoff/pending``).
