..
   ============================================================================
   r04_channel_blockage.rst
   Bank read and the covariance channel blockage
   ============================================================================

=========================================
R4, R5 Bank read and the channel blockage
=========================================

The first placement with one engine (R4) failed setup by 1.18 ns on the bank
read of the covariance store::

    u_cov_mem.g_slice[4].u_bank1.u_macro/A_DOUT[25]   5.628
    rebuffer2035/X (sg13g2_buf_1)                     5.982
    _096438_/Y (sg13g2_nor2b_1)  0.154 pF  1.96 ns    7.492
    u_cov_mem.g_slice[4].read_q[25]/D                 8.482   slack -1.184

The read register stood at x = 1,601 um, east of the covariance column, and
the bank select beside it. The soft blockage that covered each channel had
pushed the slice logic out of it, so the macro output drove a long wire.

Fix. The channels take no blockage, and placement runs setup repair after
electrical repair. In R5 the slice registers sit in their channels, and
placed WNS is +0.022 ns with no failing endpoint. The plan's soft blockage
beyond the slice cells is therefore not in the layout, and whether other
logic crowds the channel mouths is judged at the first global route.

=========  =========  ========  ================
Run        WNS (ns)   TNS (ns)  Channel blockage
=========  =========  ========  ================
R4         -1.184     -13.51    soft, whole channel
R5         +0.022     0.000     none
=========  =========  ========  ================

Still open after R5: 866 capacitance violations on SRAM data outputs. The
kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, which
is 0.064 fF and no wire meets; the table's own load axis ends at 0.064 pF.
