Crossing rows of the ring station
=================================

Every build's sign-off configuration had one qualified crossing for
``u_ring.cmd_*`` and ``u_ring.core_resp_data*``, with the reason that those
words are held stable from before the request or acknowledge rises. The glob
took in ``u_ring.cmd_valid``, which the ring side clears at any ``ring_clk``
edge at which it sees a core reset, whatever the handshake is doing, and
which the core side samples raw in ``CORE_IDLE``. The reason was false for
that bit, so a later change to when it falls, or a slower ``clk``, would have
passed the check unnoticed.

The qualified row now names the held words (``cmd_write``, ``cmd_space``,
``cmd_addr``, ``cmd_wdata`` and ``core_resp_data``), and ``cmd_valid`` into
``u_ring.core_cmd_valid`` has a row of its own (scheme other, so sign-off
takes it on its reason and prints it as not verified). Its reason gives when
the bit can change under the core side's sample, the clock ratio that keeps
it stable (four or more ``clk`` periods in a ``ring_clk`` period, against
nine at 900 MHz and ten at 1 GHz), why either value is safe near the three
``clk`` edges per period that the interface allows, and the full ``clk``
cycle that ``core_cmd_valid`` has to settle before it is read. The sequence
register was named at first too, and sign-off failed the row on it because
it does not cross (``u_ring.cmd_sequence: matches no crossing``), so it is
left out. The RTL is unchanged.

``signoff run CONFIG --only crossings`` on the final layouts of the six
released builds, at 8abe062, each with its own output folder:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Configuration
     - Items
     - Qualified crossings
     - ``cmd_valid``
   * - ``banting_disp`` (1.0.1)
     - 7 of 7
     - 140
     - 1
   * - ``banting_disp_serialize`` (1.1)
     - 7 of 7
     - 140
     - 1
   * - ``banting_disp_compact`` (1.2)
     - 7 of 7
     - 140
     - 1
   * - ``banting_disp_spares`` (1.3)
     - 7 of 7
     - 140
     - 1
   * - ``banting_disp_single_store`` (1.3.1)
     - 7 of 7
     - 140
     - 1
   * - ``banting_disp_1ghz`` (1.4)
     - 7 of 7
     - 140
     - 1

::

   PASS  crossings    7 of 7 items passed, 58 s
           note: listed with a reason, and not verified: other/rst_n, other/u_ring.cmd_valid

The configurations of releases 1.3.2 and 1.4.1 carry the same rows, and their
crossing items passed 7 of 7 in their sign-off runs (``runs/early_report.rst``).
