.. ===========================================================================
.. r07_layout_review.rst  corridor congestion and input strip density
.. ===========================================================================

=====================================================
R07 corridor congestion and input strip density
=====================================================

Run R07 reads the base layout of the current flow (placement, clock tree,
global route and final layout) without rebuilding it. Global route was
studied on the saved global-route database, and the input strip on the
placed, clock-tree and final DEF files.

1. Global route overflow
========================

Global routing leaves 19 gcell edges over the router's adjusted capacity,
by 22 tracks in all, with free tracks on every one of them:

.. code-block:: text

   layer         x from    x to      y from    y to      demand cap    over
   Metal2        2174.4    2181.6     115.2     122.4       15     17     2
   Metal2        3196.8    3208.8     396.0     403.2       25     27     2
   Metal3        2311.2    2318.4      64.8      72.0       17     18     1

The edges fall into three groups, given in the table below.

.. table:: Overflowing gcell edges by area (R07)

   ==================================  =====  ======  ===========================
   Area                                Edges  Tracks  Layers
   ==================================  =====  ======  ===========================
   slot 6 input strip, y below 123 um  8      9       Metal2, Metal3, Metal5
   corridor, y 396 to 568 um           6      8       Metal2, Metal4
   corridor, near a bus fence          2      2       Metal2
   channel columns elsewhere           3      3       Metal2, Metal4
   ==================================  =====  ======  ===========================

Only one edge (x 2995 um, y 43 um) is beside a drop zone of the vector bus,
just west of the south fence, and one more lies 130 um below the north
fence. No gcell inside either fence is over capacity, although Metal2 is
used to 96% to 97% there. The six corridor edges between y 396 and 568 um
lie where channel 7's queues are placed.

2. Channel 7 queues
===================

Pair regions are created at the floorplan and guide only the first global
placement. The placement stage then removes them, so that repair and clock
buffers are not pushed to their edges, and spreads the placement again from
where it stands. In that spread channel 7's queues move east into the
corridor. The queue registers of pair 3 are placed as follows.

.. table:: Queue registers of pair 3 against bank 3 (R07)

   =======  =========  ===========  =================  ================
   Channel  Registers  In corridor  Mean distance, um  Max distance, um
   =======  =========  ===========  =================  ================
   6        644        72           379.5              663.0
   7        644        496          565.8              781.5
   =======  =========  ===========  =================  ================

The worst path from channel 7's queues into bank 3 has 1.105 ns of setup
slack on the global routes, with 738 um between its end registers.

3. Cause
========

The data does not show the bus drops as the cause, because the drop zones
hold no overflowing edge. The corridor edges lie among channel 7's queue
registers, so the queues placed in the corridor are the likely cause of
that group. Holding pair 3's queues, context delays and bank pipeline to
the pair's column west of x 2,898.7 um, as the pair region in the
floorplan intends, is expected to clear the 6 corridor edges between the
fences and shorten the queue paths by up to about 300 um. That change was
not tried at global route, so its effect is not measured, and the base
layout stays as it was signed off. The overflow stays because every edge
over the adjusted capacity still has free tracks, detailed routing ends with
no marker, and the queue paths keep more than 1.1 ns of slack. The largest
group, 8 edges in slot 6's input strip, is not in the corridor and is not
touched by it.

4. Input strip density
======================

The strip is the band 110 um high above the core's south edge, over the 8
channel slots (x 10.08 to 2,898.72 um, 29 rows). Density is cell area over
free site area, in 20 um bins for the worst figures.

.. table:: Input strip density by stage (R07)

   ==================  =====  =====  ======  ===============  =========
   Stage               Cells  Whole  Slot 6  Bins over 90%    Full bins
   ==================  =====  =====  ======  ===============  =========
   after placement     8,680  66.8%  72.7%   44 of 811        0
   after clock tree    9,183  72.2%  75.6%   121 of 811       36
   final layout        9,412  73.3%  77.8%   141 of 811       42
   ==================  =====  =====  ======  ===============  =========

Slot 4 reaches 77.0% and slot 3 76.5% in the final layout, and slot 5 is the
lowest at 64.2%.

6. Pictures
===========

The pictures below were made by ``make layout-study`` on the base layout
built from the files of run R12, whose sign-off figures equal R10's. The
study's listing on it again gives 19 edges over the adjusted capacity by 22
tracks. The pictures are scaled down for this folder.

The congestion map shows the routing heat map with a 40 um box around each
overflowing gcell edge and the corridor outlined.

.. image:: r07_congestion.png

The picture of pair 3 shows channel 7's queues (green), channel 6's queues
(yellow) and bank 3 (cyan), with the corridor east of the line.

.. image:: r07_pair3.png

The picture of the input strip gives the placement density of slots 5 and
6 in the final layout, with the strip outlined.

.. image:: r07_strip.png

7. Not checked
==============

The router's congestion report lists 18 edges where its summary gives 19.
No region change was tried, and the ECO trial of hold buffers on every input
path was not run.
