crieff_rbc-04: clock tree, hold repair and the scan order
==========================================================

The first trees of the top were built while the partition still had only
placed views, whose ``clk`` pin stood for the whole unbuilt tree (915 fF, and
a pulse-width limit of 1.68 ns). The builder then made a tree 125 levels deep
with 3 to 4 ns of latency. Until the partition's routed views came, the top
was developed on views written in the top's build folder from the
partition's exploratory clock tree, with 330 to 437 ps of insertion delay at
the slow corner. These views served no recorded figure.

On them the hold repair after the tree found 7,556 endpoints within its
10 ps margin and added 9,022 buffers, and global routing added 6,828 more.
Most of the endpoints were scan inputs. A chain stitched by place crosses a
clock leaf at almost every flop, and the derates on the unshared clock path
of two neighbours are larger than the flop's clock-to-output less its hold
time::

  u_read_issue.queue_address[106]/QN -> u_ingress.incoming_line_address[7]/SI
  clock reconvergence pessimism  -20.7
  slack (VIOLATED)               -14.7

Two changes followed. The hold margin fell from 10 to 3 ps, because the
repair pads every end that meets it narrowly. The chains are now ordered again
after the tree, leaf by leaf (``flow/crieff_rbc/scan_order.tcl``), so that
most neighbours share their whole clock path. On the partition's routed views
and one placement, the tree's hold repair (3 ps) compares as follows:

================================ =============== ==============
Figure                           Chains by place Chains by leaf
================================ =============== ==============
Hold endpoints under 3 ps        555             476
Hold buffers added at the tree   1,534           829
================================ =============== ==============

Two faults of the first routed runs were mended on the way. The fill cells
of the platform include decaps, and a list of fill cells given in the design's
configuration is extended by the platform with the decaps of every threshold;
the list now goes on make's command line with the fillers of all three
thresholds, since a list of one threshold fails (``DPL-0050``, no fillers for
SLVTN). The flow's own timing report after routing extracted wires but did
not read them back, so it timed with no wire load: +74.6 ps of setup slack
on the final layout, against +45.2 ps with the parasitics read.

Not checked in this run: sign-off, the partitions' typical corner.
