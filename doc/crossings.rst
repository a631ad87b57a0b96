Clock-domain crossings
======================

Every crossing between ``pclk`` and ``clk`` lies in the register block. The
APB side is ``lr_apb_regs`` and the main side is ``lr_apb_main``, which runs
on the ungated ``clk``. Each bit that is read as it arrives passes a two-flop
``lr_sync``. The only bits that cross without one are held data, which the
receiving side reads only while a synchronized request says it is stable.
Instance names below are relative to ``u_apb_regs``.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - synchronizer
   * - ``RUN``
     - APB to main
     - level
     - ``u_main.u_sync_run``
   * - commit request
     - APB to main
     - four-phase handshake
     - ``u_main.u_sync_commit_request``
   * - ``WIDTH``, ``HEIGHT``, ``QSET``
     - APB to main
     - held data, read on the commit
     - none
   * - commit acknowledge
     - main to APB
     - four-phase handshake
     - ``u_sync_commit_ack``
   * - bank request
     - APB to main
     - four-phase handshake
     - ``u_main.u_sync_bank_request``
   * - staged entry, address and mask
     - APB to main
     - held data, read on the bank load
     - none
   * - bank acknowledge
     - main to APB
     - four-phase handshake
     - ``u_sync_bank_ack``
   * - APB reset (last tree level)
     - APB to main
     - level
     - ``u_main.u_sync_apb_reset``
   * - ``presetn`` pin, for ``BANK_CUT``
     - APB to main
     - level
     - ``u_main.u_sync_apb_reset_held``
   * - ``rst_n`` pin, for ``BANK_ABORT``
     - main to APB
     - level
     - ``u_sync_main_reset_held``
   * - ``rst_n`` pin, for ``BANK_CUT``
     - pin to main
     - level
     - ``u_main.u_sync_own_reset_held``
   * - ``presetn`` pin, for ``BANK_ABORT``
     - pin to APB
     - level
     - ``u_sync_own_reset_held``
   * - main reset flag
     - main to APB
     - level
     - ``u_sync_main_reset``
   * - ``ACTIVE``, ``TILE_BUSY``, ``BANK_CUT``
     - main to APB
     - level
     - ``u_sync_status``
   * - ``ERROR`` bits 3:0
     - main to APB
     - level
     - ``u_sync_errors``
   * - ``ACTIVE_CFG``
     - main to APB
     - level bus, held at its jumps
     - ``u_sync_active_cfg``
   * - ``SB_DONE``
     - main to APB
     - Gray code, held at its jumps
     - ``u_sync_sb_count``

Every synchronizer input is a flop of the sending domain, except the two reset
pins. The APB-side synchronizers have no reset, since they only mirror main-
domain state, so the status is already right in the first access after
``presetn`` rises.

Handshakes
----------

A commit and a bank load use the same four-phase handshake.

1. A write of ``COMMIT`` or ``START`` makes the request pending, and
   ``COMMIT`` or ``START`` reads 1 until it is acknowledged. The request line
   rises at once if the acknowledge of the previous request is seen low, and
   otherwise waits for it to fall, so two handshakes never overlap. Writes to
   the data behind a pending request end with ``apb_pslverr``.
2. The main side takes a request once ``start_ok`` has been low for three
   cycles and ``TILE_BUSY`` is clear, so that a tile admitted just before
   ``start_ok`` fell is seen. A bank load also needs the root gate open. The
   take is a registered pulse (``commit_apply``, ``bank_apply``) that copies
   the held data. A bank load then sends one ``bank_we`` pulse for all the
   selected banks.
3. The acknowledge rises two cycles after the take. The APB side drops the
   request line and ends the pending state when it sees the acknowledge.
4. The main side drops the acknowledge when it sees the request line fall.
   The APB side may accept new data and a new request meanwhile, since the
   main side has already copied the old data.

The held data is stable from before the request line rises until the
acknowledge has been seen, which is after the take.

Multi-bit status
----------------

``ACTIVE_CFG`` changes only at a commit and in a main reset. ``SB_DONE`` is a
Gray count that steps by one bit, but it jumps to zero at a commit and in a
main reset. We handle both jumps in the same way.

* At a commit, the APB side holds both readback registers from the request
  until the acknowledge is seen (``SB_DONE`` only once no tile is in flight,
  since it cannot jump before that). The acknowledge rises a cycle after the
  jump, so any sample that sees it took settled bits.
* In a main reset, the flag ``main_in_reset`` rises one cycle before the
  configuration and the count are cleared. From the ``pclk`` cycle in which
  the APB side sees the flag, the readback registers load nothing, so no
  sample of the jump is shown; a cycle later one register level after the
  synchronizer (``clear_config_view``, ``clear_count_view``) clears them, and
  they read zero until a cycle after the flag is seen to fall. That level
  exists because the synchronizer's last stage may not be copied and would
  otherwise drive 43 registers; it is a ``pclk`` register fed from
  ``pclk``, not a crossing.

Resets and handshake phases
---------------------------

The APB side sees the main reset through ``u_sync_main_reset``. The main side
sees the last level of the APB reset tree through ``u_sync_apb_reset`` and
takes no request while it is low. The APB registers clear one ``pclk`` edge
after that level falls, and the main side sees it within three ``clk``
cycles, so the held data never changes under a take.

.. list-table::
   :header-rows: 1

   * - phase
     - ``rst_n`` alone
     - ``presetn`` alone
   * - 1 requested, not yet seen
     - APB side drops the request, sets the abort bit
     - as phase 2 or 3, since the main side sees the request within three
       ``clk`` cycles and the APB tree takes three ``pclk`` cycles to clear it
   * - 2 seen, waiting for the tile
     - APB side drops the request, sets the abort bit
     - dropped, and a bank load sets ``BANK_CUT``
   * - 3 taken, acknowledge not yet seen
     - APB side drops the request and sets the abort bit. A bank load is
       written whole or not at all, and a commit is lost with the
       configuration.
     - stands
   * - 4 acknowledge seen, request low
     - main reset clears the acknowledge, the handshake ends, no abort
     - stands
   * - 5 acknowledge low, not yet seen
     - handshake ends, no abort
     - stands

With both resets, each side is cleared as in its own column. ``BANK_CUT`` and
``BANK_ABORT`` survive a reset of either domain alone, since a cut or aborted
bank load leaves an entry that the driver must load again. Each side tells
both resets from one by the two pins, not by the reset trees. The trees stay
low for five edges after their pins rise, so a reset alone that falls within
them would look like both resets. Each side reads both pins through
synchronizers of the same depth and without a reset:

* the main side reads ``rst_n`` through ``u_sync_own_reset_held`` and
  ``presetn`` through ``u_sync_apb_reset_held``, both on ``clk``
* the APB side reads ``presetn`` through ``u_sync_own_reset_held`` and
  ``rst_n`` through ``u_sync_main_reset_held``, both on ``pclk``

A flag is cleared in its own domain's reset only when both synchronized pins
have been low on two edges in a row (``resets_low_held`` and the present
edge). When one reset rises before the other falls, the two outputs overlap on
one edge at most, where a first stage resolves late, so two lone resets never
clear a flag, whatever the gap between them. Both pins low at once for four
``pclk`` periods give at least three such ``pclk`` edges, and many more
``clk`` edges, so both resets together always clear both flags.

``COMMIT_ABORT`` is cleared by ``presetn``. The main side is on the
ungated clock, so it needs no root gate to run. ``rst_n`` must stay low for
four ``pclk`` periods so that the APB side sees it while the request is still
high. ``presetn`` must stay low for four ``pclk`` periods so that the tree
clears the registers.

APB reset release
-----------------

The APB side leaves reset five ``pclk`` edges after ``presetn`` rises and
holds ``apb_pready`` low until then (interface.rst).

Gated side
----------

The main side computes ``root_enable`` on the ungated clock. It is forced to
1 in reset. A pulse from behind the root gate (the error pulses and
``sb_done``) is counted only in a cycle where ``root_enable`` is high, since
the gated flop that drives it holds while the gate is closed. A ``bank_we``
pulse is sent only with the gate open, and the gate stays open until the
request falls, long after the pulse. At the ports, every ready and
``wb_valid`` come from registers behind the gate and are ANDed with the main
reset synchronizer output, which falls as soon as ``rst_n`` does. The ready
registers take ``port_open`` (a valid configuration and ``RUN`` or a tile in
flight) into their next state. ``root_enable`` is loaded at the same edge from
a superset of these terms, so no ready is high while the gate is closed. It
also stays high for a cycle after the CDEF port's ready, whose register sits
behind the gate, so that a tile's first transfer reaches the window unit.
``wb_valid`` is low whenever the gate closes, since the gate stays open until
a tile's last word has left.
