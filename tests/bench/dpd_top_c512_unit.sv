// The long-capture product beside dpd_top in one compile. The include folder
// must be rtl/top of the RTL under test, so that a copy of the RTL is read
// whole.
`define DPD_TOP_C512
`include "dpd_top.sv"
`undef DPD_TOP_C512
