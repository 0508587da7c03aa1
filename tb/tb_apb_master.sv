`timescale 1ns/1ps

// APB3 requester with protocol checks on the completer's answers
module tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam realtime DRIVE_DELAY = 1.0;
  localparam int STALL_LIMIT = 2000;

  int errors = 0;
  int transfers = 0;
  int last_wait_states = 0;

  // Sampled in the middle of the pclk cycle, so a completer output that
  // changes on the rising edge is never raced.
  logic pready_sampled = 0;
  logic pslverr_sampled = 0;
  logic [31:0] prdata_sampled = 0;

  initial begin
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
  end

  always @(negedge pclk) begin
    pready_sampled <= pready;
    pslverr_sampled <= pslverr;
    prdata_sampled <= prdata;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns apb: %s", $realtime, message);
  endtask

  // No completer answer while its reset is asserted
  always @(negedge pclk)
    if (!presetn && pready)
      report("apb_pready high during presetn");

  // One transfer. The setup phase is presented for the next rising edge.
  // wait_states returns the access cycles with apb_pready low.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output int wait_states);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1;
    penable = 0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1;
    wait_states = 0;
    forever begin
      @(posedge pclk);
      if (pready_sampled)
        break;
      wait_states++;
      if (wait_states > STALL_LIMIT) begin
        report($sformatf("transfer at 0x%03h never completed", address));
        break;
      end
    end
    read_data = prdata_sampled;
    error = pslverr_sampled;
    #(DRIVE_DELAY);
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
    transfers++;
    last_wait_states = wait_states;
  endtask

  // Aligns the requester to drive just after a rising edge
  task automatic align();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // Register access with exactly one wait state expected
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int wait_states;
    align();
    transfer(1, address, data, unused, error, wait_states);
    if (wait_states != 1)
      report($sformatf("write 0x%03h took %0d wait states, expected 1", address, wait_states));
    if (error)
      report($sformatf("write 0x%03h answered with apb_pslverr", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int wait_states;
    align();
    transfer(0, address, 0, data, error, wait_states);
    if (wait_states != 1)
      report($sformatf("read 0x%03h took %0d wait states, expected 1", address, wait_states));
    if (error)
      report($sformatf("read 0x%03h answered with apb_pslverr", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      report($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // A transfer dropped after a number of access cycles, as a master in reset
  // may do. answered returns whether any access cycle saw apb_pready,
  // apb_pslverr or nonzero read data.
  task automatic abandon(input logic write, input logic [11:0] address, input logic [31:0] data,
                         input int access_cycles, output bit answered);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    psel = 1;
    penable = 0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1;
    answered = 0;
    repeat (access_cycles) begin
      @(posedge pclk);
      if (pready_sampled || pslverr_sampled || prdata_sampled != 0)
        answered = 1;
    end
    #(DRIVE_DELAY);
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
  endtask

endmodule
