// clk_f of period_ns and pclk asynchronous to it, for a bench that declares all three; +period_ns
// gives another clk_f period

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_f = ~clk_f;
  end

  initial begin
    #3.3;
    forever #10.0 pclk = ~pclk;
  end
