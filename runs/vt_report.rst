Threshold flavours of the release layout
========================================

Excerpt of ``make layout-report`` on the final DEF of the release run
(commit ``050819c``), and of the technology set-up's output
(``scripts/tech_setup.py``), which ``make`` runs first. Areas in um².

.. code-block:: text

   Standard cells by threshold flavour (count, um2)
                RVT                 LVT                SLVT
   logic     129005    22213.3    35905     4026.9        0        0.0
   tap         6013      175.3        0        0.0        0        0.0
   decap      66577    11367.5    14285     2269.2        0        0.0
   filler     64628     1336.6    15649      322.4        0        0.0
   LVT holds 15.3% of the logic area.
   pass  vt: no SLVT instance

.. code-block:: text

   tech_setup: 404 cells in RVT and LVT, 180 barred, 224 left
   tech_setup: don't use *x1p*_ASAP7*                 platform default
   tech_setup: don't use *xp*_ASAP7*                  platform default
   tech_setup: don't use SDF*                         platform default
   tech_setup: don't use ICG*                         platform default
   tech_setup: don't use *_ASAP7_75t_SL               SLVT is not allowed in this block
   tech_setup: don't use DFFASRHQNx1_ASAP7_75t_*      flip-flop without a scan twin
   tech_setup: don't use DFFHQx4_ASAP7_75t_*          flip-flop without a scan twin
   tech_setup: don't use DFFLQx4_ASAP7_75t_*          flip-flop without a scan twin
   tech_setup: don't use DHLx*_ASAP7_75t_*            latch, no scan twin
   tech_setup: don't use DLLx*_ASAP7_75t_*            latch, no scan twin
   tech_setup: 12 flip-flops with a scan twin

The SLVT library is never loaded, and timing repair chose LVT for 35,905
logic cells, 15.3% of the logic area. The scan flops and clock gates that
the platform bars from synthesis are placed by the scan swap and the
clock gate wrappers.

Release 2.1
-----------

The same report on the final DEF of the 2.1 release run (``bb8b113``):

.. code-block:: text

   Standard cells by threshold flavour (count, um2)
                RVT                 LVT                SLVT
   logic     125305    21733.2    39243     4492.1        0        0.0
   tap         6013      175.3        0        0.0        0        0.0
   decap      66693    11347.8    14782     2279.6        0        0.0
   filler     63925     1324.0    17677      359.2        0        0.0
   LVT holds 17.1% of the logic area.
   pass  vt: no SLVT instance

The tree stage's hold repair there may also use the platform's RVT hold
buffers (``HB1xp67`` to ``HB4xp67``), which the don't-use list above
bars (``*xp*_ASAP7*``); 2,415 of them are placed.
