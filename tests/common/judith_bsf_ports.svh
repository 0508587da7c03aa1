// judith_bsf as dut, every port a bench signal of its own name
//
// Inputs stay idle until the bench drives them. The bench declares rst_n,
// presetn, phase_sync, scan_mode and scan_en with its own start values ahead
// of this file.

  logic clk_f = 0;
  logic scan_clk = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic [127:0] bm_data = 0;
  logic bm_valid = 0;
  logic bm_ready;
  logic bm_phase;
  logic [63:0] lnk_data;
  logic lnk_valid;
  logic lnk_sof;
  logic [31:0] stg_pos = 0;
  logic stg_valid = 0;
  logic stg_phase;
  logic [15:0] dfl_track;
  logic dfl_valid;
  logic dfl_phase;
  logic pclk = 0;
  logic [11:0] apb_paddr = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  judith_bsf dut (.*);
