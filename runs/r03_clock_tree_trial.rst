=======================
r03 clock tree trial
=======================

The stock clock tree step was run on the r02 placement to see what the plan's
tree has to fix. The tree built without CTS-0114, and the post-tree hook read
the constraints again with reference pins. But ``clk_h`` and ``clk_q`` got
independent trees, and the root dividers were placed among the 274 ``clk_f``
sinks instead of at the root. After repair:

* setup -0.80 ns on the packer crossing (``u_packer`` capture registers,
  ``clk_h`` to ``clk_f``),
* hold -2.45 ns on the ``clk_q`` to ``clk_h`` capture register in
  ``u_buffer``, with 357 hold endpoints.

This is the failure the architecture's risk list predicts. The next run builds
the tree from the plan: dividers at the root, divided trees padded to 3.2 ns,
``clk_f`` to 2.7 ns, and the packer's capture registers on a delayed branch.
