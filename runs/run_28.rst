Run 28: scan re-stitch with no headroom, judged at global route
================================================================

Release 1.3 allows at most 300 hold-repair cells on scan shift paths. Run
24 had 452 at sign-off, and run 27, its flow with the branch-register move,
448 at global route. This run asks where they come from and tries one
change at the re-stitch after the tree.

Where the shift cells come from
-------------------------------

Counted on run 24's databases (cells named ``hold*`` between a scan flop's
SI pin and the flop or port that drives it):

.. list-table::
   :header-rows: 1

   * - Database
     - Hold-repair cells
     - On SI paths
     - Flop-to-flop links
     - Links between leaves, and their cells
   * - ``4_cts.odb`` (repair after the tree, 5 ps margin)
     - 572
     - 8
     - 10,186
     - 1,324 with 8
   * - ``5_1_grt.odb`` (repair at global route, 13 ps margin)
     - 1,233
     - 452
     - 10,183
     - 1,321 with 319

Nearly all of them come from the repair at global route. On run 24's
sign-off extraction, scan_shift mode at FF, the 8,862 links inside one
leaf carry 133 cells (1.5%) and the 1,321 links between leaves carry 324
(25%), although 1,287 of those 1,321 links have capture clocks within 5 ps
of their launch clocks there. The links without a cell keep 13.7 ps of hold
at the 5th percentile inside a leaf and 12.7 ps between leaves; the links
with one cell keep 20.5 and 19.5 ps. A shift link's own hold slack thus
sits at the 13 ps margin of the repair at global route, and a link between
leaves falls under it whenever the estimate reads its capture leaf a few
picoseconds later than its launch leaf. The re-stitch lets a link between
leaves ask up to 5 ps of hold beyond a link inside a leaf (18 ps less the
13 ps margin), so it stitches such links right at that margin.

The trial
---------

A copy of run 27's flow (a36db14) with the re-stitch's headroom set to 0
ps instead of 5 ps, on run 27's placement, through the tree stage and
global route at 3 threads, in a build of its own. Run 27, at 12 threads,
is the control.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27 (headroom 5 ps)
     - Run 28 (headroom 0 ps)
   * - Chain wire after the re-stitch
     - 25,681 um
     - 28,829 um
   * - Hold-repair cells at global route
     - 1,229
     - 1,124
   * - On SI paths
     - 448
     - 350
   * - Of them on links between leaves
     - 317
     - 213
   * - Endpoints under the 13 ps hold margin before that repair (``RSZ-0046``)
     - 673
     - 566
   * - Setup after the repair at global route
     - +40.37 ps
     - +30.08 ps
   * - SLVT after the tree stage's repair
     - 4,544 of 81,298 cells (5.6%)
     - 4,249 of 81,299 cells (5.2%)

The tool's lines (run 28)::

  [INFO FLW-1051] Scan chain wire after the tree: 18271 um as stitched after placement, 28829 um re-stitched.
  [INFO FLW-1053] Scan links asking over 0 ps of hold at the fast corner: 8523 before, 7672 after; most 39.9 and 20.0 ps.
  [INFO RSZ-0032] Inserted 278 hold buffers.
  worst slack max 30.08
  worst slack min 11.71

What it decided
---------------

With no headroom the walk counts nearly every link as asking for hold, so
it takes the least-asking leaf at almost every step: it removed 98 shift
cells for 3,148 um more chain wire and still left 350 against the bar of
300. The change is not taken into the flow. Three settings of the
re-stitch have now missed the bar: 7 ps (run 21, 508 cells at sign-off),
5 ps (run 24, 452 at sign-off) and 0 ps (this run, 350 at global route).
The cause left is the repair margin at global route itself, 13 ps, which
lies inside the natural hold slack of a shift link.

Not done here
-------------

* The run stops at global route: no detailed route, ECO or sign-off, so
  its 350 is not a signed-off count.
* It ran at 3 threads and the control at 12. Whether the repairs' results
  depend on the thread count was not checked, so the setup and SLVT
  differences between the two columns are not put down to the re-stitch;
  they were not traced.
