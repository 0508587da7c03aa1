===================================================
r25: release 3.1, functional ECO 1, the RTL change
===================================================

Reason
======

Design review finding CG-5 (*Judith-BSF design review*, section Release 3.0
review): with ``presetn`` low, ``apb_pready`` is held low, so the first access
cycle (``access_first``) is high whenever ``apb_psel`` and ``apb_penable``
are. A ``COMMIT`` write then starts a commit: the snapshot gates open and the
core loads what the snapshot holds, since the snapshot has no reset and the
commit handshake belongs to the core reset. That breaks the requirement that
no port accepts a transfer while the logic behind it is in reset.
*Judith-BSF interface*, section Resets, subsection APB port in reset, now
states the port's behaviour in reset (commit f546575, before this change), and
section Registers, Access, no longer requires the master to hold ``psel`` low
in reset.

Change
======

One term in ``bsf_apb_regs``::

    assign commit_start = complete && commit_write && reset_n;

``reset_n`` is the output of the ``pclk`` reset synchronizer of ``presetn``
(``pclk_reset_n`` at the top). Every other effect of a transfer lands on
registers that this synchronizer holds in reset: ``apb_pready``,
``apb_pslverr``, ``apb_prdata``, the register file and the interrupt
registers all have it as their asynchronous reset, and no register of the map
has a read side effect. Only the commit's effect lands outside it (the
snapshot without reset, the request on the core reset), so the commit start is
the one signal that changes. In ``scan_mode`` the synchronizer is bypassed by
``presetn``, which test control holds high, so shift and capture are
unchanged.

At the edge at which the synchronizer releases the port, ``reset_n`` is still
low ahead of the edge, so no commit starts there either, and the transfer's
first access cycle is the next one, as *Judith-BSF interface* (APB port in
reset) states.
