// clk_f of period_ns and pclk asynchronous to it, for a bench that declares all three

  initial
    forever #(period_ns / 2.0) clk_f = ~clk_f;

  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end
