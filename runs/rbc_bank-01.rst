rbc_bank-01: first RTL at the planned outline
=============================================

The first complete bank RTL (07f5274) was synthesized and placed in the planned outline of
146.016 um by 132.84 um. Synthesis gave 22,252 cells, of which 7,335 flops, 78 clock gates and
22,244 logic cells without buffers and ties, with 6.2% SLVT. After the scan swap and the taps, cells
and SRAMs filled 58% of the core at the floorplan (``Design area 11236 um^2 58% utilization``),
against 54% in the specification.

Placement met 888 ps with -110.7 ps to spare. The worst paths all start at a data SRAM and run
through the SEC-DED decode of stage E to status and event registers::

  u_data_sram3.u_macro  bank_event[6]                       -110.7
  u_data_sram3.u_macro  u_return.gen_slot[1].status[1]      -110.2
  u_data_sram3.u_macro  u_return.return_status[1]           -107.8
  u_data_sram3.u_macro  u_writeback_buffer.error            -103.8

Of 930 ps of arrival, the SRAM's clock to output takes 240 ps with its 10% derate, and 17 gates of
syndrome, uncorrectable-error and event logic take the rest.

The outline was widened to 157.032 um (2908 sites) so that the same netlist fills 54% at the
floorplan.

=============== ============= ==============
Figure          146.016 um    157.032 um
=============== ============= ==============
Floorplan util  58%           54%
=============== ============= ==============

Not checked here: the widened outline's timing on this netlist, since the RTL changed before the
next placement.
