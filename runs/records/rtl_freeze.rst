RTL freeze
==========

The RTL is frozen at commit ``7863861`` (the last change to ``rtl/``, which gated the drain's
result buffer in four groups an entry). From here on an RTL change needs a reason from a report,
a review finding or a failing test, and the change and its reason go in this record.

The freeze follows the first full pass of every level: scan swapped and stitched by the flow,
clock trees, spare cells, routing and GDS at every level, and a whole ``signoff run`` of each
partition (``slice_route_r10``, front end r14). The top's first routed pass is recorded in the
top's route record.

Die outline
-----------

The outline follows from the specification's utilization at the first synthesis's placed cell
area, as derived in the sizing records.

================== ====================== =============== ==========================
Level              Die                    Utilization     Source
================== ====================== =============== ==========================
``vdi_slice``      95.472 x 83.7 um       54%             ``slice_synth_d16``
``vdi_frontend``   35.424 x 208.44 um     47%             ``frontend_synth_r1``
``vdi_top``        265.572 x 233.82 um    not set         ``flow/vdi_top/outline.tcl``
================== ====================== =============== ==========================

The top's outline is made from the partitions' sizes, the 64 um band and the channel rules by
``flow/vdi_top/outline.tcl``. It is 6% wider and 2% taller than the specification's estimate of
250 x 230 um, because the slice came out 31% over its cell estimate.

Placed utilization met the targets (slice 53.4%, front end 48.1%). After the clock tree, hold
repair and the setup repair, the finished partitions stand at 69.6% (slice) and 75.7% (front
end) of their free core area.
