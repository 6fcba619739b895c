Cell count by unit and the choice of ROAD_DEPTH
===============================================

Run: ``make cell-count`` at commit 0fdaef8, with the slow library, the technology LEF
and the registers kept as written. For the unit table every module is kept, with logic
still optimized across its borders, and each unit's count includes its clock gates and
wrappers. Cells are standard cells only: the sixteen SRAM macros (1,540,266 um2) are
left out. Logic cells leave out buffers and tie cells, as the sign-off size check does.

=====================  ======  =====  =====  ===========  ==========
Unit                   Copies  Cells  Flops  Logic cells  Area (um2)
=====================  ======  =====  =====  ===========  ==========
olenek_bank            16      32048  8368   30944        648,159   
olenek_cluster_finder  10      10048  2470   9823         190,741   
olenek_road_finder     2       5059   1084   5013         90,394    
olenek_pairing         1       2292   241    2288         32,309    
olenek_projection      10      2247   320    2222         35,359    
olenek_rf (top glue)   1       1999   176    1112         22,863    
olenek_event_ctrl      1       1878   1288   1843         68,335    
olenek_apb_regs        1       619    177    602          13,116    
olenek_counters        1       573    256    572          16,139    
olenek_cdc             1       386    346    385          17,297    
olenek_mbist_ctrl      1       223    58     223          4,298     
olenek_crossbar        2       130    110    130          5,570     
olenek_reset_sync      2       4      4      4            196       
total                          57506  14898  55161        1,144,775 
=====================  ======  =====  =====  ===========  ==========

Each road-list depth was synthesized with the top parameter overridden in that build
only. The road finders are listed too, since their compaction grows with the depth.

==========  =============  ===================  =================  ============  ==================
ROAD_DEPTH  Pairing cells  Pairing logic cells  Road finder cells  Design cells  Design logic cells
==========  =============  ===================  =================  ============  ==================
6           2292           2288                 5059               57506         55161             
8           3648           3398                 5843               59670         57053             
10          5317           4978                 6845               62428         59729             
12          7132           6608                 7655               65064         62173             
==========  =============  ===================  =================  ============  ==================

The flat build that the layout takes (``make synth`` at the same commit) has 55,421
standard cells and 14,842 registers in 1,129,906 um2 of cells.

Decision
--------

No depth brings the design near 32,000 cells, and depth 6 comes nearest, so
``ROAD_DEPTH`` is 6. The first synthesis of the complete RTL, before its second pass,
counted 59,764 cells at depth 8 and 57,722 at depth 6 (banks 2,020 cells each); the
choice was made then and holds at these counts.

Against the plan's estimate of 35,000 cells the design is 1.6 times larger. The banks
account for most of the difference: about 2,000 cells each, of which 523 are flops,
against the plan's 9,000 for all sixteen. Each bank keeps five plane queues of six
entries with their bookkeeping, the read-word, forwarding and scan registers, the
falling-edge launch registers at the macro and the BIST collar. A second pass on the
bank took it from 2,572 to about 1,900 cells; a further cut needs a change of the queue
architecture, not more tuning. Every depth stays under the size limit of 64,000 cells
with buffers and ties left out.
