// Pixel output. Each tile's beats land in a six-entry buffer that returns a
// credit for every beat leaving it, with its oldest beat in a head register,
// so that the merge reads flops and no pointer decode. The merge serves the
// tile whose current subimage entered the age order first, fills free cycles
// from the next oldest, and drops a tile from the order with its px_last beat.
// A two-entry buffer at the pix_ port lets the merge work from a registered
// room flag.
module top_output
  import bp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [TILES-1:0]          tile_rst_n,
  input  logic                      pix_rst_n,

  // tile pixel ports
  input  logic [TILES-1:0]          px_valid,
  input  logic [TILES-1:0][63:0]    px_data,
  input  logic [TILES-1:0][4:0]     px_y,
  input  logic [TILES-1:0][4:0]     px_x,
  input  logic [TILES-1:0]          px_last,
  output logic [TILES-1:0]          px_credit,

  // pixel port
  output logic                      pix_valid,
  input  logic                      pix_ready,
  output logic [63:0]               pix_data,
  output logic [2:0]                pix_tile,
  output logic [4:0]                pix_y,
  output logic [4:0]                pix_x,

  // one pulse for each px_last beat that leaves the port
  output logic                      subimage_done
);

  localparam int DEPTH = PX_CREDITS;
  localparam int ENTRIES = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // tile port registers, next to each tile
  logic [TILES-1:0]       rx_valid;
  logic [TILES-1:0][63:0] rx_data;
  logic [TILES-1:0][4:0]  rx_y;
  logic [TILES-1:0][4:0]  rx_x;
  logic [TILES-1:0]       rx_last;

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (!tile_rst_n[tile]) begin
        rx_valid[tile] <= 1'b0;
      end else begin
        rx_valid[tile] <= px_valid[tile];
      end
    end
  end

  // A row starts at a multiple of four columns, so px_x[1:0] are never read.
  logic [TILES-1:0][4:0] px_column;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_column
    assign px_column[tile] = {px_x[tile][4:2], 2'b00};
  end

  always_ff @(posedge clk) begin
    rx_data <= px_data;
    rx_y <= px_y;
    rx_x <= px_column;
    rx_last <= px_last;
  end

  // tile buffers: plain registers, written and read by comparing the pointer
  // with each entry's number, so that synthesis infers no memory and every
  // entry keeps its register name, and a pointer outside the entries reads 0
  logic [TILES-1:0][ENTRIES-1:0][63:0] entry_data;
  logic [TILES-1:0][ENTRIES-1:0][4:0]  entry_y;
  logic [TILES-1:0][ENTRIES-1:0][4:0]  entry_x;
  logic [TILES-1:0][ENTRIES-1:0]       entry_last;
  logic [TILES-1:0][POINTER_BITS-1:0] write_pointer;
  logic [TILES-1:0][POINTER_BITS-1:0] read_pointer;
  logic [TILES-1:0][COUNT_BITS-1:0]   count;
  // Kept as a net of its own, so that synthesis forms each grant once from
  // the age order and gates the head registers with it. Folded into every
  // data bit, the age order lands deep in the merge's AND-OR.
  (* keep *)
  logic [TILES-1:0]                   grant;
  logic [TILES-1:0]                   has_beat;
  logic [TILES-1:0][63:0]             head_data;
  logic [TILES-1:0][4:0]              head_y;
  logic [TILES-1:0][4:0]              head_x;
  logic [TILES-1:0]                   head_last;
  logic [TILES-1:0]                   to_head;
  logic [TILES-1:0]                   refill;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_buffer
    // A beat goes straight to the head register when it is the only one
    // left, and otherwise the head takes the oldest entry as it leaves.
    assign to_head[tile] = rx_valid[tile] && (count[tile] == '0 || (count[tile] == COUNT_BITS'(1) && grant[tile]));
    assign refill[tile] = grant[tile] && count[tile] > COUNT_BITS'(1);

    logic [63:0] oldest_data;
    logic [4:0]  oldest_y;
    logic [4:0]  oldest_x;
    logic        oldest_last;

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (rx_valid[tile] && !to_head[tile] && write_pointer[tile] == POINTER_BITS'(entry)) begin
          entry_data[tile][entry] <= rx_data[tile];
          entry_y[tile][entry] <= rx_y[tile];
          entry_x[tile][entry] <= rx_x[tile];
          entry_last[tile][entry] <= rx_last[tile];
        end
      end
    end

    always_comb begin
      oldest_data = '0;
      oldest_y = '0;
      oldest_x = '0;
      oldest_last = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_pointer[tile] == POINTER_BITS'(entry)) begin
          oldest_data = entry_data[tile][entry];
          oldest_y = entry_y[tile][entry];
          oldest_x = entry_x[tile][entry];
          oldest_last = entry_last[tile][entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (to_head[tile]) begin
        head_data[tile] <= rx_data[tile];
        head_y[tile] <= rx_y[tile];
        head_x[tile] <= rx_x[tile];
        head_last[tile] <= rx_last[tile];
      end else if (refill[tile]) begin
        head_data[tile] <= oldest_data;
        head_y[tile] <= oldest_y;
        head_x[tile] <= oldest_x;
        head_last[tile] <= oldest_last;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[tile] <= '0;
        read_pointer[tile] <= '0;
        count[tile] <= '0;
      end else begin
        if (rx_valid[tile] && !to_head[tile]) begin
          write_pointer[tile] <= write_pointer[tile] == POINTER_BITS'(ENTRIES - 1) ? '0 : write_pointer[tile] + 1'b1;
        end
        if (refill[tile]) begin
          read_pointer[tile] <= read_pointer[tile] == POINTER_BITS'(ENTRIES - 1) ? '0 : read_pointer[tile] + 1'b1;
        end
        count[tile] <= count[tile] + COUNT_BITS'(rx_valid[tile]) - COUNT_BITS'(grant[tile]);
      end
    end

    assign has_beat[tile] = count[tile] != '0;
  end

  // age order
  // Bit j of older_than[i] is set when tile j entered the order before tile i.
  logic [TILES-1:0] in_order;
  logic [TILES-1:0] older_than [TILES];
  logic [TILES-1:0] eligible;
  logic [TILES-1:0] enter;
  logic [TILES-1:0] stay;
  logic             room;

  assign eligible = has_beat & in_order;
  assign enter = has_beat & ~in_order;
  assign stay = in_order & ~(grant & head_last);

  // A tile that enters is younger than every tile that stays. Tiles entering
  // together are ordered by index.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_age
    localparam logic [TILES-1:0] LOWER = TILES'((1 << tile) - 1);

    assign grant[tile] = room && eligible[tile] && (eligible & older_than[tile]) == '0;

    always_ff @(posedge clk) begin
      if (enter[tile]) begin
        older_than[tile] <= stay | (enter & LOWER);
      end else begin
        older_than[tile] <= older_than[tile] & stay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_order <= '0;
    end else begin
      in_order <= stay | enter;
    end
  end

  // credit return, next to each tile
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (!tile_rst_n[tile]) begin
        px_credit[tile] <= 1'b0;
      end else begin
        px_credit[tile] <= grant[tile];
      end
    end
  end

  // merge
  logic        push;
  logic [63:0] push_data;
  logic [2:0]  push_tile;
  logic [4:0]  push_y;
  logic [4:0]  push_x;
  logic        push_last;

  always_comb begin
    push_data = '0;
    push_tile = '0;
    push_y = '0;
    push_x = '0;
    push_last = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (grant[tile]) begin
        push_data = push_data | head_data[tile];
        push_tile = push_tile | 3'(tile);
        push_y = push_y | head_y[tile];
        push_x = push_x | head_x[tile];
        push_last = push_last | head_last[tile];
      end
    end
  end

  assign push = grant != '0;

  // pixel port buffer, a pin entry and a skid entry
  logic        port_valid;
  logic        port_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [2:0]  skid_tile;
  logic [4:0]  skid_y;
  logic [4:0]  skid_x;
  logic        skid_last;
  logic        pop;
  logic        port_free;
  logic        skid_free;
  logic [1:0]  fill_next;

  // pix_valid takes the port's own copy of the reset, and the buffer the
  // central one. Both are equal in every cycle.
  assign pix_valid = port_valid & pix_rst_n;
  assign pop = port_valid & rst_n & pix_ready;
  assign port_free = !port_valid || pop;
  assign skid_free = !skid_valid || port_free;
  assign fill_next = 2'(port_valid) + 2'(skid_valid) + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      room <= 1'b0;
      subimage_done <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      room <= fill_next < 2'd2;
      subimage_done <= pop && port_last;
    end
  end

  // A free skid entry takes the merge output every cycle. It counts as valid
  // only when a beat was pushed while the pin entry was occupied.
  always_ff @(posedge clk) begin
    if (skid_free) begin
      skid_data <= push_data;
      skid_tile <= push_tile;
      skid_y <= push_y;
      skid_x <= push_x;
      skid_last <= push_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        pix_data <= skid_data;
        pix_tile <= skid_tile;
        pix_y <= skid_y;
        pix_x <= skid_x;
        port_last <= skid_last;
      end else begin
        pix_data <= push_data;
        pix_tile <= push_tile;
        pix_y <= push_y;
        pix_x <= push_x;
        port_last <= push_last;
      end
    end
  end

endmodule
