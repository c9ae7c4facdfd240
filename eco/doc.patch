diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -544,6 +544,32 @@
 for an input step in cycle ``c``. ``frames`` counts up, and
 ``LABELS`` is loaded, at the edge that ends the last ``RESOLVE`` cycle.
 
+Revision B
+----------
+
+Revision B changes only the seed rule of the labeling (plan, Labeling). Its
+ports, registers, reset values and cycle timing are those of revision A, and
+``ID`` reads ``0x544E5201`` in both. The difference is seen in the frame
+after a region that lies above the low threshold inside blocks masked in
+frame ``n``, never rises above the high threshold and has at least
+``MIN_REGION`` pixels.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Seen in frame ``n+1``
+     - Revision A
+     - Revision B
+   * - ghost-mask bits of the region's blocks
+     - 0
+     - 1
+   * - pixels of those blocks on ``m_wb`` and ``m_dm``
+     - new count and value by the usual rule
+     - new count 0 and ``out = cur``
+   * - ``LABELS``, ``STATUS`` and the length of ``RESOLVE``
+     - unchanged
+     - unchanged
+
 Where requests meet
 -------------------
 
diff --git a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -71,9 +71,12 @@
 
 Connected regions of pixels above the low threshold are labeled in one pass,
 with four-connectivity, in raster order of output pixels. A region's
-statistics are its pixel count and a seed flag, which any pixel above the high
-threshold sets. A region is a ghost region when its seed flag is set and its
-count is at least ``MIN_REGION``. Blocks of 16 x 16 pixels whose label
+statistics are its pixel count and a seed flag. In revision A the seed flag is
+set by any pixel above the high threshold. In revision B it is also set by any
+masked pixel above the low threshold (Filter), so a ghost region can stay in
+the mask while none of its pixels reaches the high threshold. A region is a
+ghost region when its seed flag is set and its count is at least
+``MIN_REGION``. Blocks of 16 x 16 pixels whose label
 belongs to a ghost region are set in the ghost mask, which the filter uses in
 the next frame. So the mask acts one frame late.
 
@@ -106,8 +109,8 @@
 line or between lines, whatever the mask.
 
 Statistics are updated for every foreground pixel of the pair: the count of
-its label goes up by one, and the seed flag is set if the pixel is above the
-high threshold. Both lanes of a pair share a label when both are foreground,
+its label goes up by one, and the seed flag is set by the rule of the
+revision. Both lanes of a pair share a label when both are foreground,
 so one read-modify-write a step serves. No memory read is issued to an
 address with a write still in flight; the newest value in flight is forwarded
 instead.
@@ -373,6 +376,11 @@
 filter. The ECO therefore adds ``loop_masked`` to the seed term of every
 kept pixel, which takes a few gates and no alignment flops.
 
+Revision B is this ECO. In the netlist, the inverted seed term ahead of the
+``issue_seed`` hold mux is ANDed with an O21AI of ``keep0``, ``keep1`` and
+``loop_masked``, two spare gates of the group nearest the register. The path
+from ``keep0`` and ``keep1`` to ``issue_seed`` gains the AND2.
+
 Power grid
 ----------
 
