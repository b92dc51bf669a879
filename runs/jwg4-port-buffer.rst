Port buffer of rst_n at a wider south inset
===========================================

Run ``jwg4-port-buffer``: placement probes of ``jwg4`` (``make place LEVEL=jwg4 THREADS=8``) in a second clone of
commit ``0959a48``, with the south inset at 48 um as in ``jwg4-grid``, where the sign-off run had failed with
``rst_n`` meeting logic with no buffer between. They asked whether the hold on the port nets through the
placement's setup repair (commit ``358fe9b``) keeps a buffer there, which the committed layout could not show.
Each row gives what ``rst_n`` drives in the placed DEF.

.. list-table::
   :header-rows: 1

   * - Placement flow at a 48 um south inset
     - ``rst_n`` drives
     - Worst setup slack after placement
   * - as committed, port nets held through the setup repair
     - ``rebuffer1138`` and ``rebuffer8707`` (``sg13g2_buf_2``, ``sg13g2_buf_4``)
     - +0.980 ns
   * - the same without the hold
     - ``rebuffer8711`` and the first stage of ``u_apb_bridge.u_core_reset_sync`` (D pin): the port meets logic
     - +0.995 ns
   * - with the hold and one buffer added at each input that drives only buffers after ``buffer_ports``
     - ``port_buffer9894`` alone
     - +0.977 ns

A probe that printed the loads of ``rst_n`` after each step of the placement script found the two ``rebuffer``
cells on the port net before ``buffer_ports`` ran: timing-driven global placement had buffered the net, so
``buffer_ports`` gave ``rst_n`` no port buffer. The setup repair then removed both buffers unless the port net was
held. So the hold keeps the buffers that the repair would take (rows 1 and 2), and the earlier account in
``jwg4-grid`` (a port buffer taken out by the repair) is corrected: at that floorplan there was no port buffer to
take, only the two buffers from global placement.

The placement script now gives each signal input whose net drives two or more cells, all buffers, one
``sg13g2_buf_2`` at its pin ahead of them (row 3). At the committed floorplans the step adds no buffer at either
level ("port buffers added after buffer_ports: 0" in both placement logs): the placed DEFs of ``jwg`` and ``jwg4``
equal those of ``signoff-both-2`` (SHA-256 without the date line ``b8aa1733...`` and ``b7843908...``), the later
stages were not redone since their inputs were unchanged, and the final DEFs equal release 1.1's and
``jwg4-closure``'s (``0527520c...`` and ``47096882...``). The sign-off results of both levels therefore stand.
