The flow's extraction against sign-off's
========================================

Run record 16 found that the ECO stage and the sign-off command read
different capacitance on the same layout (``scan_out[1]`` 28.5 fF in the
flow, 32.5 fF at sign-off), although both use the platform's rules file,
model index 0 and the same cut resistances. This record traces the cause
on the 2.0 release layout (DEF ``e98064b5…``), in the clone of the 2.0
release run.

Same database, two extractors
-----------------------------

Sign-off reads the final DEF into a database of its own, so the first
suspect was the database. We extracted the sign-off command's own
database copy of the release DEF (read from the DEF with the platform's
LEF files) twice with the same script, once in the router and once in
OpenROAD, the program that the sign-off command runs for its extraction:

.. code-block:: tcl

   read_lef ...                      ;# the platform's technology, cell and macro LEF files
   read_def final.def                ;# the sign-off command's copy of the release DEF
   foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
     [[ord::get_db_tech] findLayer $layer] setResistance $ohms
   }
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file rcx_patterns.rules
   write_spef out.spef

The router's file equals the ECO stage's own extraction of its routed
database (``eco_after.spef``) net for net, and OpenROAD's equals the
sign-off run's ``SS.spef`` net for net. So the database is not the
cause: the two programs' extractors are. Totals over the 172,962 signal
nets (each coupling counted on both of its nets, as SPEF lists it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extraction
     - Sign-off's extraction
   * - Net capacitance, total
     - 245.0 pF
     - 224.5 pF
   * - of which to ground
     - 177.8 pF
     - 110.4 pF
   * - of which coupling
     - 67.2 pF
     - 114.1 pF
   * - Clock nets (1,807), total
     - 10.84 pF
     - 9.72 pF
   * - Wire resistance, sum over segments
     - 61.1 MOhm
     - 62.2 MOhm

Sign-off's total is 8.3% lower, and it puts about half of it into
couplings where the router grounds three quarters. Resistance agrees
within 2%. The router's four older extraction engines, tried on the same
database, gave 6.2% to 9.1% more capacitance than sign-off's, so none of
them stands in for it.

Net by net
----------

The ratio of sign-off's capacitance to the router's, for the 30,009
nets of 2 fF or more in the router's file:

.. list-table::
   :header-rows: 1

   * - Percentile
     - 1
     - 5
     - 25
     - 50
     - 75
     - 95
     - 99
   * - Sign-off over router
     - 0.782
     - 0.840
     - 0.897
     - 0.919
     - 0.945
     - 1.013
     - 1.057

The extremes are 0.71 and 1.18; for the 483 nets of 20 fF or more they
are 0.854 and 1.126, with a median of 0.962. The port nets of the
release layout read ``scan_out_net_0`` 33.4 against 34.0 fF,
``scan_out_net_1`` 35.8 against 35.7 fF and ``scan_out_net_2`` 39.7
against 40.0 fF.

What it means for closure
-------------------------

On most nets the flow's extraction is the more pessimistic, which is why
the flow read 2.2 ps of setup on run record 13's layout where sign-off
read 8.2 ps. A few per cent of the nets read more at sign-off, and a
port buffer that drives a long wire to its pin is among them often
enough to matter: run record 16's first trial had a port buffer at
308.6 ps of slew in the flow and 325.0 ps at sign-off, against a limit
of 320 ps. The candidate for the next layout (``NEXT_LAYOUT=1``) sizes a
port buffer from 85% of the slew limit on, which covers a sign-off
capacitance up to 1.18 times the flow's, the largest ratio seen here.
The stage's timing margins (5 ps setup, 4 ps hold) are kept as they
are, since the release run met setup and hold at sign-off with more
than those margins.

Not done: the ECO stage still extracts with the router. Taking its
parasitics from sign-off's extractor, through a DEF hand-over, would
give the stage sign-off's view exactly; it has not been tried, and the
requirements give the layout's steps to the router. The comparison
scripts were run by hand in a scratch folder and are not committed; the
figures above come from the SPEF files of the 2.0 release run's clone
(run record 14).
