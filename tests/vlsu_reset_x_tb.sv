// Four-state reset check: no control output is unknown once the resets have acted
`timescale 1ns / 1ps
module vlsu_reset_x_tb;
  import vlsu_pkg::*;

  localparam real CLK_PERIOD = 1.111;
  localparam real RING_PERIOD = 8.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;

  // The readies and ring_busy follow their resets at once. The valids are
  // judged from the fourth clk edge of the core reset on, because the reset
  // reaches their registers through a few synchronous stages.
  localparam int SETTLE_EDGES = 4;
  localparam real SETTLE_NS = 0.01;
  localparam int RUN_CYCLES = 400;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic vi_cmd_valid;
  logic [127:0] vi_cmd_data;
  logic vi_cmd_ready;
  logic vi_idx_valid;
  logic vi_idx_last;
  logic [255:0] vi_idx_data;
  logic vi_idx_ready;
  logic [15:0] cp_valid;
  logic [15:0] cp_store;
  logic [16*VREG_W-1:0] cp_vreg;
  logic [16*ELEM_W-1:0] cp_elem;
  logic [16*TAG_W-1:0] cp_tag;
  logic [16*2-1:0] cp_size;
  logic [16*3-1:0] cp_offset;
  logic [15:0] ch_req_valid;
  logic [16*48-1:0] ch_req_data;
  logic [15:0] ch_rsp_valid;
  logic [16*TRACK_TAG_W-1:0] ch_rsp_tag;
  logic [15:0] ch_credit;
  logic ring_si;
  logic ring_shift;
  logic ring_update;
  logic ring_so;
  logic ring_busy;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  vlsu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .vi_cmd_valid(vi_cmd_valid),
    .vi_cmd_data (vi_cmd_data),
    .vi_cmd_ready(vi_cmd_ready),
    .vi_idx_valid(vi_idx_valid),
    .vi_idx_last (vi_idx_last),
    .vi_idx_data (vi_idx_data),
    .vi_idx_ready(vi_idx_ready),
    .cp_valid    (cp_valid),
    .cp_store    (cp_store),
    .cp_vreg     (cp_vreg),
    .cp_elem     (cp_elem),
    .cp_tag      (cp_tag),
    .cp_size     (cp_size),
    .cp_offset   (cp_offset),
    .ch_req_valid(ch_req_valid),
    .ch_req_data (ch_req_data),
    .ch_rsp_valid(ch_rsp_valid),
    .ch_rsp_tag  (ch_rsp_tag),
    .ch_credit   (ch_credit),
    .ring_si     (ring_si),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_so     (ring_so),
    .ring_busy   (ring_busy),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  integer core_edges;
  integer ring_edges;
  integer core_checks;
  integer ring_checks;
  integer reset_checks;
  integer errors;
  bit done;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #2.718;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  task automatic check_readies();
    if ((^{vi_cmd_ready, vi_idx_ready}) === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("ERROR %0t: unknown ready: vi_cmd_ready %b vi_idx_ready %b", $time, vi_cmd_ready, vi_idx_ready);
      end
    end
  endtask

  task automatic check_ring_busy();
    if ((^ring_busy) === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("ERROR %0t: unknown ring_busy %b", $time, ring_busy);
      end
    end
  endtask

  // readies and ring_busy just after their resets fall
  always @(negedge rst_n) begin
    #(SETTLE_NS);
    reset_checks = reset_checks + 1;
    check_readies();
  end

  always @(negedge ring_rst_n) begin
    #(SETTLE_NS);
    reset_checks = reset_checks + 1;
    check_ring_busy();
  end

  // core outputs on every clk edge, the valids from the settle edge on
  always @(posedge clk) begin
    if (core_edges >= 0) begin
      core_edges = core_edges + 1;
    end
    if (core_edges >= 1 && !done) begin
      core_checks = core_checks + 1;
      check_readies();
      if (core_edges >= SETTLE_EDGES && (^{cp_valid, ch_req_valid}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR %0t: unknown valid output: cp_valid %b ch_req_valid %b", $time, cp_valid, ch_req_valid);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_edges >= 0) begin
      ring_edges = ring_edges + 1;
    end
    if (ring_edges >= 1 && !done) begin
      ring_checks = ring_checks + 1;
      check_ring_busy();
    end
  end

  initial begin
    core_edges = -1;
    ring_edges = -1;
    core_checks = 0;
    ring_checks = 0;
    reset_checks = 0;
    errors = 0;
    done = 1'b0;

    // every input defined except what power-up leaves in the design
    vi_cmd_valid = 1'b0;
    vi_cmd_data = '0;
    vi_idx_valid = 1'b0;
    vi_idx_last = 1'b0;
    vi_idx_data = '0;
    ch_rsp_valid = '0;
    ch_rsp_tag = '0;
    ch_credit = '0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // both resets from power-up at their minimum lengths
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_edges = 0;
    ring_edges = 0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD * 0.4);
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD + 0.5);
        ring_rst_n = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    done = 1'b1;
    $display("%0d core and %0d ring cycles checked, %0d reset edges", core_checks, ring_checks, reset_checks);
    if (errors == 0 && core_checks > 0 && ring_checks > 0 && reset_checks == 2) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
