==========================================
R01: window depth from the first synthesis
==========================================

The flow's synthesis (``make synth``, ORFS with ``SYNTH_ARGS = -noabc`` and
``ABC_AREA = 1``) was run on the complete RTL at three window depths, and the
netlists were counted by ``signoff run --only size``. The plan expected about
34,000 cells at depth 8.

The counts are given in the next table. ``logic_cells`` leaves out buffers
and ties, as the size check does.

=========== ============ ============ ===========
Depth       synth_cells  logic_cells  registers
=========== ============ ============ ===========
6           56,882       55,306       13,292
7           59,878       58,134       14,032
8           62,896       61,046       14,680
=========== ============ ============ ===========

Each step of depth moves the block by about 3,000 cells, against the 900 that
the plan estimated, because every window entry is copied through the
comparison trees as well as the two window buffers. Even at depth 6 the count
is 1.6 times the plan's. The synthesis settings account for most of the
difference: the same RTL mapped by plain ``abc`` for area gave 38,800 cells
at depth 8 (a scratch run with the kit's typical Liberty), which matches the
factor of up to 1.8 between mappings noted in the design review.

``WINDOW_DEPTH`` was set to 6, the allowed depth nearest 34,000 cells, at
commit b98bb69. The locked ceiling (1.5 times 68,000) is not at risk. A 2+2
cluster needs two entries a stream, so depth 6 leaves room for four extra
hits a stream before a window overflows.
