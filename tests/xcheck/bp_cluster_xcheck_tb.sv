// Four-state reset check of bp_cluster, with every control output known after both resets
`timescale 1ns/1ps

`ifndef RESET_CYCLES
`define RESET_CYCLES 4
`endif

`ifndef CHECK_CYCLES
`define CHECK_CYCLES 400
`endif

module bp_cluster_xcheck_tb;

  localparam int CHECK_CYCLES = `CHECK_CYCLES;
  localparam int TILES = 8;
  localparam int TILE_BITS = 7;
  localparam int BITS = 3 + TILES * TILE_BITS;
  localparam real CLK_PERIOD = 0.943;
  localparam real REG_PERIOD = 5.0;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;

  wire [33:0] scan_out;
  wire sino_ready;
  wire pix_valid;
  wire [63:0] pix_data;
  wire [2:0] pix_tile;
  wire [4:0] pix_y;
  wire [4:0] pix_x;
  wire reg_ack;
  wire [31:0] reg_rdata;

  bp_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (34'b0),
    .scan_out   (scan_out),
    .sino_valid (1'b0),
    .sino_ready (sino_ready),
    .sino_data  (128'b0),
    .sino_tile  (3'b0),
    .sino_view  (5'b0),
    .sino_beat  (3'b0),
    .pix_valid  (pix_valid),
    .pix_ready  (1'b1),
    .pix_data   (pix_data),
    .pix_tile   (pix_tile),
    .pix_y      (pix_y),
    .pix_x      (pix_x),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (12'b0),
    .reg_wdata  (32'b0),
    .reg_rdata  (reg_rdata)
  );

  always begin
    #0.472 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // control outputs of the cluster and of each tile
`define TILE_CONTROL(n) dut.u_tile_``n.in_free, dut.u_tile_``n.px_valid, dut.u_tile_``n.px_last, \
    dut.u_tile_``n.st_busy, dut.u_tile_``n.st_done, dut.u_tile_``n.st_error

  wire [BITS-1:0] control = {
    `TILE_CONTROL(7), `TILE_CONTROL(6), `TILE_CONTROL(5), `TILE_CONTROL(4),
    `TILE_CONTROL(3), `TILE_CONTROL(2), `TILE_CONTROL(1), `TILE_CONTROL(0),
    reg_ack, pix_valid, sino_ready
  };

  function automatic string bit_name(int index);
    string fields [TILE_BITS];
    fields = '{"st_error[0]", "st_error[1]", "st_done", "st_busy", "px_last", "px_valid", "in_free"};
    case (index)
      0: return "sino_ready";
      1: return "pix_valid";
      2: return "reg_ack";
      default: return $sformatf("u_tile_%0d.%s", (index - 3) / TILE_BITS, fields[(index - 3) % TILE_BITS]);
    endcase
  endfunction

  realtime first_unknown [BITS];
  realtime last_unknown [BITS];
  int passed = 0;
  int failed = 0;

  initial begin
    foreach (first_unknown[index]) first_unknown[index] = -1.0;

    // Both resets from time zero, each for its minimum length, with both clocks running.
    if (`RESET_CYCLES > 0) begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    fork
      #(`RESET_CYCLES * REG_PERIOD) reg_rst_n = 1'b1;
    join_none
    #(`RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;

    // The spine leaves reset two edges after rst_n rises and the tiles three after that.
    repeat (5) @(posedge clk);

    // reg_ack counts once reg_rst_n is released, the rest from here
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int index = 0; index < BITS; index++)
        if (control[index] === 1'bx || control[index] === 1'bz)
          if (index != 2 || reg_rst_n) begin
            if (first_unknown[index] < 0)
              first_unknown[index] = $realtime;
            last_unknown[index] = $realtime;
          end
    end

    for (int index = 0; index < BITS; index++) begin
      if (first_unknown[index] < 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s is unknown from %0.3f to %0.3f ns", bit_name(index), first_unknown[index], last_unknown[index]);
      end
    end
    $display("resets held for %0d cycles of their clocks, then %0d clk cycles checked", `RESET_CYCLES, CHECK_CYCLES);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
