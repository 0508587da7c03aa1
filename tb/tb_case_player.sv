`timescale 1ns/1ps

// Cycle-by-cycle comparison of the ports against a case of the reference model
module tb_case_player #(
  parameter int MAX_CYCLES = 4096,
  parameter int MAX_WRITES = 256,
  parameter int MAX_ROWS = 8192
) (
  input  logic        clk_f,
  input  logic        clk_h,
  input  logic        clk_q,
  input  logic [63:0] lnk_data,
  input  logic        lnk_valid,
  input  logic        lnk_sof,
  input  logic [15:0] dfl_track,
  input  logic        dfl_valid,
  input  logic        bm_ready
);

  int errors = 0;

  // Case contents
  logic [31:0]  meta [0:15];
  logic [47:0]  config_writes [0:MAX_WRITES-1];
  logic [63:0]  timed_writes [0:MAX_WRITES-1];
  logic [35:0]  stage [0:MAX_CYCLES-1];
  logic [3:0]   offer [0:2*MAX_CYCLES-1];
  logic [127:0] rows [0:MAX_ROWS-1];
  logic [67:0]  link [0:4*MAX_CYCLES-1];
  logic [19:0]  deflector [0:MAX_CYCLES-1];
  logic [3:0]   ready [0:2*MAX_CYCLES-1];
  string name = "";

  // Progress from edge 0, the launch edge of sample 0, in clk_f edges
  bit armed = 0;
  bit started = 0;
  int cycles = 0;
  longint clk_f_edges = 0;
  longint edge_zero = 0;
  int link_mismatches = 0;
  int deflector_mismatches = 0;
  int ready_mismatches = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns case %s: %s", $realtime, name, message);
  endtask

  function automatic bit exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  // Reads every file of tests/cases/<case_name>; returns 0 if one is missing
  task automatic load(input string case_name, output bit complete);
    string folder;
    string files [9];
    folder = {"tests/cases/", case_name, "/"};
    name = case_name;
    files = '{"meta", "config", "events", "stage", "offer", "rows", "link", "dfl", "ready"};
    complete = 1;
    foreach (files[i])
      if (!exists({folder, files[i], ".hex"})) begin
        report({"missing ", folder, files[i], ".hex"});
        complete = 0;
      end
    if (!complete)
      return;
    foreach (meta[i])
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[1] > MAX_CYCLES || meta[0] > MAX_WRITES || meta[5] > MAX_WRITES || meta[2] > MAX_ROWS
        || meta[3] != 4 * meta[1] || meta[4] != meta[1] || meta[10] != 2 * meta[1]) begin
      report($sformatf("case sizes out of range: writes %0d cycles %0d rows %0d link %0d dfl %0d offer %0d",
                       meta[0], meta[1], meta[2], meta[3], meta[4], meta[10]));
      complete = 0;
      return;
    end
    $readmemh({folder, "config.hex"}, config_writes);
    if (meta[5] > 0)
      $readmemh({folder, "events.hex"}, timed_writes);
    $readmemh({folder, "stage.hex"}, stage);
    $readmemh({folder, "offer.hex"}, offer);
    $readmemh({folder, "rows.hex"}, rows);
    $readmemh({folder, "link.hex"}, link);
    $readmemh({folder, "dfl.hex"}, deflector);
    $readmemh({folder, "ready.hex"}, ready);
  endtask

  // Arms the comparison; edge 0 is the next clk_q rising edge
  task automatic arm();
    cycles = meta[1];
    link_mismatches = 0;
    deflector_mismatches = 0;
    ready_mismatches = 0;
    started = 0;
    armed = 1;
  endtask

  function automatic longint position();
    return clk_f_edges - edge_zero;
  endfunction

  function automatic bit done();
    return started && position() >= 4 * cycles;
  endfunction

  always @(posedge clk_f)
    clk_f_edges++;

  // clk_q rises after the clk_f edge that carries it has been counted
  always @(posedge clk_q)
    if (armed && !started) begin
      started = 1;
      edge_zero = clk_f_edges;
    end

  always @(negedge clk_f)
    if (started && position() < 4 * cycles) begin
      int t;
      logic [65:0] seen;
      t = int'(position());
      seen = {lnk_valid, lnk_sof, lnk_data};
      if (seen !== link[t][65:0]) begin
        link_mismatches++;
        report($sformatf("clk_f cycle %0d: link valid %0d sof %0d data %016h, model valid %0d sof %0d data %016h",
                         t, seen[65], seen[64], seen[63:0], link[t][65], link[t][64], link[t][63:0]));
      end
    end

  always @(negedge clk_q)
    if (started && position() < 4 * cycles) begin
      int i;
      logic [16:0] seen;
      i = int'(position() / 4);
      seen = {dfl_valid, dfl_track};
      if (seen !== deflector[i][16:0]) begin
        deflector_mismatches++;
        report($sformatf("clk_q cycle %0d: dfl valid %0d track %04h, model valid %0d track %04h",
                         i, seen[16], seen[15:0], deflector[i][16], deflector[i][15:0]));
      end
    end

  always @(negedge clk_h)
    if (started && position() < 4 * cycles) begin
      int k;
      k = int'(position() / 2);
      if (bm_ready !== ready[k][0]) begin
        ready_mismatches++;
        report($sformatf("clk_h cycle %0d: bm_ready %0d, model %0d", k, bm_ready, ready[k][0]));
      end
    end

endmodule
