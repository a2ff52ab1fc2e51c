// bp_tile testbench: the spine's side of every port, with pixels checked against the reference model
module bp_tile_tb;
  import bp_pkg::*;

  // The interface gives the status outputs no exact latency, so each must
  // follow its cause within STATUS_DELAY cycles, and in_free must come within
  // FREE_DELAY cycles of the moment buffer A is known to be free.
  localparam int STATUS_DELAY = 4;
  localparam int FREE_DELAY = 8;

  // rst_n is registered at the pin, so every control flop resets at the edge
  // after the first edge that sees it low.
  localparam int RESET_DELAY = 1;

  // Backprojection sends a row every second cycle, so with a credit in hand a
  // started subimage never pauses this long.
  localparam int PIXEL_GAP = 24;

  // issue cycles of passes 1 to 3, one child word each
  localparam int PASS_CYCLES = (1536 + 1536 + 2048) / LANES;
  localparam int SUBIMAGE_BUDGET = 8700 / LANES + 225;

  // angle sets of the cases, and sets drawn at random whose pixels the
  // bench computes itself
  localparam int SETS = 6;
  localparam int DRAWN_SETS = 2;
  localparam int ALL_SETS = SETS + DRAWN_SETS;
  localparam int SUBIMAGES = 16;
  localparam int PIXEL_BEATS = 256;
  localparam int RUN_LIMIT = 80000;
  localparam int PROGRESS_LIMIT = 5000;

  // test vectors
  logic [31:0] set_rom [0:SETS-1];
  logic [31:0] angle_rom [0:ALL_SETS*ANGLE_ENTRIES-1];
  logic [127:0] sino_rom [0:SUBIMAGES*BEATS_PER_SUBIMAGE-1];
  logic [79:0] pixel_rom [0:ALL_SETS*SUBIMAGES*PIXEL_BEATS-1];

  // clock
  real period_ns = 0.943;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [4:0] in_view = '0;
  logic [2:0] in_beat = '0;
  logic ang_valid = 1'b0;
  logic [5:0] ang_index = '0;
  logic [15:0] ang_cos = '0;
  logic [15:0] ang_sin = '0;
  logic cfg_enable = 1'b1;
  logic px_credit = 1'b0;

  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  logic in_free;
  logic px_valid;
  logic [63:0] px_data;
  logic [4:0] px_y;
  logic [4:0] px_x;
  logic px_last;
  logic st_busy;
  logic st_done;
  logic [1:0] st_error;

  bp_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_view    (in_view),
    .in_beat    (in_beat),
    .in_free    (in_free),
    .ang_valid  (ang_valid),
    .ang_index  (ang_index),
    .ang_cos    (ang_cos),
    .ang_sin    (ang_sin),
    .cfg_enable (cfg_enable),
    .px_valid   (px_valid),
    .px_data    (px_data),
    .px_y       (px_y),
    .px_x       (px_x),
    .px_last    (px_last),
    .px_credit  (px_credit),
    .st_busy    (st_busy),
    .st_done    (st_done),
    .st_error   (st_error)
  );

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // failures
  string test_name = "";
  int errors = 0;
  int cycle = 0;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == 20) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // subimages in flight
  typedef struct {
    int set_index;
    int subimage;
    int swap;
    int end_cycle;
  } subimage_t;

  typedef struct {
    int index;
    logic [31:0] value;
  } angle_write_t;

  subimage_t load_queue[$];
  subimage_t expected[$];
  angle_write_t angle_queue[$];

  // sequencer requests, set between clock edges
  int reset_cycles = 0;
  int quiet_cycles = 0;
  int drain_percent = 100;
  int gap_percent = 0;
  bit stray_beat = 1'b0;

  // spine state
  bit reset_seen = 1'b0;
  bit reset_history [0:RESET_DELAY] = '{default: 1'b0};
  bit in_reset = 1'b0;
  bit was_in_reset = 1'b0;
  bit grant = 1'b0;
  bit loading = 1'b0;
  subimage_t load;
  int load_position = 0;
  int last_load_end = -1;
  int outstanding = 0;
  int spine_count = 0;
  int pixel_beat = 0;
  int pixel_wait = 0;
  bit work_pending = 1'b0;
  int busy_since = 0;
  int idle_since = 0;
  bit [1:0] error_expected = 2'b00;
  int error_since [2] = '{0, 0};
  int enable_high = 0;
  int enable_low = 0;
  int free_wait = 0;
  int progress_wait = 0;
  bit last_in_free = 1'b0;

  // Between beats the pixel outputs hold the last beat sent, from the first
  // beat after a reset on.
  bit beat_sent = 1'b0;
  logic [74:0] last_beat = '0;

  // counts for the tests
  int loads_started = 0;
  int loads_finished = 0;
  int completions = 0;
  int beats_checked = 0;
  int credit_stops = 0;
  int done_cycles[$];

  // pixel side
  task automatic check_pixel_beat();
    subimage_t head;
    logic [79:0] word;
    logic [63:0] constant;

    if (outstanding >= PX_CREDITS)
      fail("pixel beat sent without a credit");
    outstanding++;
    spine_count++;

    if (expected.size() == 0 || expected[0].end_cycle < 0) begin
      fail("pixel beat with no subimage fully loaded");
      return;
    end

    head = expected[0];
    if (pixel_beat == 0 && head.set_index >= SETS)
      reference_pixels(head.set_index, head.subimage);
    if (pixel_beat == 0 && cycle < head.end_cycle + PASS_CYCLES)
      fail($sformatf("first pixel beat %0d cycles after the load, less than the three passes take",
                     cycle - head.end_cycle));

    word = pixel_rom[(head.set_index * SUBIMAGES + head.subimage) * PIXEL_BEATS + pixel_beat];
    if (px_y !== word[73:69] || px_x !== word[68:64] || px_data !== word[63:0]
        || px_last !== (pixel_beat == PIXEL_BEATS - 1))
      fail($sformatf("set %0d subimage %0d beat %0d: got y %0d x %0d last %b data %h, expected y %0d x %0d last %b data %h",
                     head.set_index, head.subimage, pixel_beat, px_y, px_x, px_last, px_data,
                     word[73:69], word[68:64], pixel_beat == PIXEL_BEATS - 1, word[63:0]));

    // constant sinograms come back unchanged, independent of the model
    if (head.subimage == 9 || head.subimage == 10) begin
      constant = head.subimage == 9 ? {4{16'h7fff}} : {4{16'h8000}};
      if (px_data !== constant)
        fail($sformatf("constant subimage %0d gave pixels %h", head.subimage, px_data));
    end

    beats_checked++;
    pixel_beat++;
    if (pixel_beat == PIXEL_BEATS) begin
      void'(expected.pop_front());
      pixel_beat = 0;
      completions++;
      done_cycles.push_back(cycle);
      if (expected.size() == 0) begin
        work_pending = 1'b0;
        idle_since = cycle;
      end
    end
  endtask

  task automatic observe_pixels();
    bit started;

    if (px_valid) begin
      check_pixel_beat();
      beat_sent = 1'b1;
      last_beat = {px_last, px_y, px_x, px_data};
    end else if (beat_sent && {px_last, px_y, px_x, px_data} !== last_beat) begin
      fail($sformatf("pixel outputs moved between beats: last %b y %0d x %0d data %h, held last %b y %0d x %0d data %h",
                     px_last, px_y, px_x, px_data, last_beat[74], last_beat[73:69], last_beat[68:64],
                     last_beat[63:0]));
    end

    if (st_done !== (px_valid && px_last))
      fail($sformatf("st_done %b with px_valid %b and px_last %b", st_done, px_valid, px_last));

    if (px_credit)
      outstanding--;
    if (outstanding != spine_count)
      fail("bench credit count lost");
    if (outstanding == PX_CREDITS && px_valid)
      credit_stops++;

    // a started subimage keeps sending while it holds a credit
    started = expected.size() > 0 && pixel_beat > 0;
    if (started && !px_valid && outstanding < PX_CREDITS)
      pixel_wait++;
    else
      pixel_wait = 0;
    if (pixel_wait == PIXEL_GAP)
      fail($sformatf("no pixel beat for %0d cycles with a credit free, beat %0d of the subimage next",
                     PIXEL_GAP, pixel_beat));
  endtask

  // status outputs
  task automatic observe_status();
    bit free_due;

    if (was_in_reset && (px_valid !== 1'b0 || in_free !== 1'b0 || st_busy !== 1'b0
                         || st_done !== 1'b0 || st_error !== 2'b00))
      fail($sformatf("outputs not at reset values after a reset edge: px_valid %b in_free %b st_busy %b st_done %b st_error %b",
                     px_valid, in_free, st_busy, st_done, st_error));

    if (work_pending && cycle >= busy_since + STATUS_DELAY && st_busy !== 1'b1)
      fail("st_busy low with a subimage in the tile");
    if (!work_pending && cycle >= idle_since + STATUS_DELAY && st_busy !== 1'b0)
      fail("st_busy high with no subimage in the tile");

    for (int b = 0; b < 2; b++) begin
      if (!error_expected[b] && st_error[b] !== 1'b0)
        fail($sformatf("st_error[%0d] set without a cause", b));
      if (error_expected[b] && cycle >= error_since[b] + STATUS_DELAY && st_error[b] !== 1'b1)
        fail($sformatf("st_error[%0d] not set, or not held, since cycle %0d", b, error_since[b]));
    end

    // angle writes as the tile samples them
    if (ang_valid) begin
      if (work_pending && cycle >= busy_since + STATUS_DELAY) begin
        if (!error_expected[1])
          error_since[1] = cycle;
        error_expected[1] = 1'b1;
      end else if (work_pending || cycle < idle_since + STATUS_DELAY) begin
        fail("bench wrote an angle while st_busy was not settled");
      end
    end

    if (cfg_enable) begin
      enable_high++;
      enable_low = 0;
    end else begin
      enable_low++;
      enable_high = 0;
    end

    if (in_free) begin
      if (last_in_free)
        fail("in_free high for two cycles");
      else if (grant)
        fail("in_free again before the granted subimage was loaded");
      if (loading)
        fail("in_free during a load");
      if (enable_low >= STATUS_DELAY)
        fail("in_free with cfg_enable low");
      if (last_load_end >= 0 && cycle < last_load_end + PASS_CYCLES)
        fail($sformatf("in_free %0d cycles after the last load, before pass 3 can have read buffer A",
                       cycle - last_load_end));
      grant = 1'b1;
    end
    last_in_free = in_free;

    // buffer A is free once the last subimage loaded has reached backprojection
    free_due = !in_reset && !was_in_reset && enable_high >= STATUS_DELAY && !grant && !loading
               && (expected.size() == 0 || (expected.size() == 1 && pixel_beat > 0));
    free_wait = free_due ? free_wait + 1 : 0;
    if (free_wait == FREE_DELAY)
      fail("in_free overdue");
  endtask

  // spine buffer and credit return
  task automatic drive_credits();
    int held;

    held = spine_count - (px_valid ? 1 : 0);
    if (held > 0 && random_below(100) < drain_percent) begin
      spine_count--;
      px_credit <= 1'b1;
    end else begin
      px_credit <= 1'b0;
    end
  endtask

  // Tags and data are junk whenever their valid is low, in reset too.
  task automatic drive_load_idle();
    in_valid <= 1'b0;
    in_data <= {next_random(), next_random(), next_random(), next_random()};
    in_view <= 5'(next_random());
    in_beat <= 3'(next_random());
  endtask

  task automatic drive_angle_idle();
    ang_valid <= 1'b0;
    ang_index <= 6'(next_random());
    {ang_cos, ang_sin} <= next_random();
  endtask

  // load beats
  task automatic drive_load();
    int source;

    if (!loading && grant && load_queue.size() > 0) begin
      load = load_queue.pop_front();
      loading = 1'b1;
      grant = 1'b0;
      load_position = 0;
    end

    if (loading && (gap_percent == 0 || random_below(100) >= gap_percent)) begin
      source = load_position;
      if (load.swap >= 0 && load_position == load.swap)
        source = load.swap + 1;
      else if (load.swap >= 0 && load_position == load.swap + 1)
        source = load.swap;

      in_valid <= 1'b1;
      in_data <= sino_rom[load.subimage * BEATS_PER_SUBIMAGE + source];
      in_view <= 5'(source / BEATS_PER_VIEW);
      in_beat <= 3'(source % BEATS_PER_VIEW);

      // the tile takes the beat at the next edge
      if (source != load_position && !error_expected[0]) begin
        error_expected[0] = 1'b1;
        error_since[0] = cycle + 1;
      end
      if (load_position == 0) begin
        load.end_cycle = -1;
        expected.push_back(load);
        loads_started++;
        if (!work_pending) begin
          work_pending = 1'b1;
          busy_since = cycle + 1;
        end
      end
      load_position++;
      if (load_position == BEATS_PER_SUBIMAGE) begin
        loading = 1'b0;
        last_load_end = cycle + 1;
        expected[expected.size() - 1].end_cycle = cycle + 1;
        loads_finished++;
      end
    end else if (stray_beat) begin
      // a beat with no load open must be dropped
      stray_beat = 1'b0;
      if (grant || loading)
        fail("bench sent a stray beat with a load open");
      in_valid <= 1'b1;
      in_data <= {next_random(), next_random(), next_random(), next_random()};
      in_view <= 5'(next_random());
      in_beat <= 3'(next_random());
      if (!error_expected[0]) begin
        error_expected[0] = 1'b1;
        error_since[0] = cycle + 1;
      end
    end else begin
      drive_load_idle();
    end
  endtask

  // angle writes
  task automatic drive_angles();
    angle_write_t write;

    if (angle_queue.size() > 0) begin
      write = angle_queue.pop_front();
      ang_valid <= 1'b1;
      ang_index <= 6'(write.index);
      {ang_cos, ang_sin} <= write.value;
    end else begin
      drive_angle_idle();
    end
  endtask

  // Everything that the reset clears in the tile is cleared in the spine
  // model too, and the spine sends nothing while the tile is in reset.
  task automatic clear_models();
    grant = 1'b0;
    loading = 1'b0;
    expected.delete();
    pixel_beat = 0;
    pixel_wait = 0;
    outstanding = 0;
    spine_count = 0;
    work_pending = 1'b0;
    idle_since = cycle;
    error_expected = 2'b00;
    free_wait = 0;
    last_in_free = 1'b0;
    last_load_end = -1;
    beat_sent = 1'b0;
  endtask

  // spine, one step per clock edge
  always @(posedge clk) begin
    cycle++;
    for (int n = RESET_DELAY; n > 0; n--)
      reset_history[n] = reset_history[n - 1];
    reset_history[0] = !rst_n;
    in_reset = reset_history[RESET_DELAY];

    // outputs mean nothing before the first reset edge
    if (reset_seen) begin
      observe_pixels();
      observe_status();
    end

    if (px_valid || in_free || in_valid || !(work_pending || loading || load_queue.size() > 0))
      progress_wait = 0;
    else
      progress_wait++;
    if (progress_wait == PROGRESS_LIMIT) begin
      fail($sformatf("no progress for %0d cycles", PROGRESS_LIMIT));
      finish_run();
    end

    if (in_reset) begin
      clear_models();
      reset_seen = 1'b1;
    end

    // the spine sends nothing while it holds the tile in reset
    if (reset_cycles > 0 || quiet_cycles > 0) begin
      if (reset_cycles > 0) begin
        reset_cycles--;
        quiet_cycles = RESET_DELAY;
        rst_n <= 1'b0;
      end else begin
        quiet_cycles--;
        rst_n <= 1'b1;
      end
      drive_load_idle();
      drive_angle_idle();
      px_credit <= 1'b0;
    end else begin
      rst_n <= 1'b1;
      drive_credits();
      drive_load();
      drive_angles();
    end

    was_in_reset = in_reset;
  end

  // sequencer steps, taken between clock edges
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_tile(int length);
    reset_cycles = length;
    step(length + RESET_DELAY + 2);
  endtask

  task automatic request_load(int set_index, int subimage, int swap = -1);
    subimage_t entry;
    entry.set_index = set_index;
    entry.subimage = subimage;
    entry.swap = swap;
    entry.end_cycle = -1;
    load_queue.push_back(entry);
  endtask

  task automatic wait_done(int count);
    while (completions < count)
      step();
  endtask

  task automatic wait_loaded(int count);
    while (loads_finished < count)
      step();
  endtask

  task automatic wait_load_position(int position);
    while (!loading || load_position < position)
      step();
  endtask

  task automatic wait_pixel_beat(int beat);
    while (pixel_beat < beat)
      step();
  endtask

  task automatic wait_idle();
    while (loading || load_queue.size() > 0 || expected.size() > 0 || in_reset
           || cycle < idle_since + STATUS_DELAY)
      step();
  endtask

  task automatic write_entries(int set_index, int first, int last);
    angle_write_t write;
    for (int e = first; e <= last; e++) begin
      write.index = e;
      write.value = angle_rom[set_index * ANGLE_ENTRIES + e];
      angle_queue.push_back(write);
    end
    while (angle_queue.size() > 0)
      step();
    step();
  endtask

  // Entries 60 to 63 do not exist, so writes to them must change nothing.
  task automatic write_set(int set_index, bit with_spare = 1'b0);
    angle_write_t write;
    wait_idle();
    write_entries(set_index, 0, ANGLE_ENTRIES - 1);
    if (with_spare) begin
      for (int e = ANGLE_ENTRIES; e < 64; e++) begin
        write.index = e;
        write.value = next_random();
        angle_queue.push_back(write);
      end
      while (angle_queue.size() > 0)
        step();
      step();
    end
  endtask

  function automatic int random_subimage();
    int pick;
    pick = random_below(9);
    return pick == 8 ? 15 : pick;
  endfunction

  // tests
  task automatic test_workload();
    int interval;
    int steady;

    write_set(0);
    for (int n = 0; n < 6; n++)
      request_load(0, random_subimage());
    wait_done(6);

    // the first interval still carries the start-up
    steady = 0;
    for (int n = 2; n < done_cycles.size(); n++) begin
      interval = done_cycles[n] - done_cycles[n - 1];
      if (interval > steady)
        steady = interval;
    end
    $display("FIGURE subimage_cycles %0d", steady);
    $display("FIGURE lanes %0d", LANES);
    if (steady > SUBIMAGE_BUDGET)
      fail($sformatf("%0d cycles a subimage, over the budget of %0d", steady, SUBIMAGE_BUDGET));
  endtask

  task automatic test_impulse();
    write_set(1);
    request_load(1, 8);
    wait_done(1);

    write_set(2);
    request_load(2, random_subimage());
    request_load(2, 8);
    wait_done(3);

    write_set(3);
    request_load(3, random_subimage());
    wait_done(4);
  endtask

  task automatic test_fullscale();
    drain_percent = 70;
    gap_percent = 10;
    write_set(4);
    request_load(4, 9);
    request_load(4, 10);
    request_load(4, 13);
    wait_done(3);

    write_set(5);
    request_load(5, 13);
    request_load(5, 10);
    request_load(5, 9);
    wait_done(6);
  endtask

  task automatic test_credits();
    gap_percent = 20;
    write_set(0);
    for (int n = 0; n < 3; n++)
      request_load(0, random_below(SUBIMAGES));

    while (completions < 2 || (completions == 2 && pixel_beat < 240)) begin
      drain_percent = 0;
      step(random_between(30, 400));
      drain_percent = random_between(20, 100);
      step(random_between(3, 40));
    end

    // the last rows wait in the tile, which must stay busy
    drain_percent = 0;
    step(100);
    drain_percent = 100;
    wait_done(3);

    if (credit_stops < 6)
      fail($sformatf("the tile used all six credits only %0d times", credit_stops));
  endtask

  task automatic test_reset();
    int done;

    write_set(0);

    // mid-load, for exactly one cycle
    request_load(0, random_subimage());
    wait_load_position(random_between(2, 190));
    reset_tile(1);

    // mid-pass, each load starting at the first in_free after the reset
    request_load(0, random_subimage());
    wait_loaded(loads_finished + 1);
    step(random_between(20, 380));
    reset_tile(random_between(2, 6));

    request_load(0, random_subimage());
    wait_loaded(loads_finished + 1);
    step(random_between(420, 760));
    reset_tile(1);

    request_load(0, random_subimage());
    wait_loaded(loads_finished + 1);
    step(random_between(820, 1260));
    reset_tile(random_between(1, 4));

    // mid-backprojection with the next subimage loading, and the pixel
    // path full because the spine has stopped returning credits
    request_load(0, random_subimage());
    request_load(0, random_subimage());
    wait_pixel_beat(random_between(1, 200));
    drain_percent = 0;
    step(random_between(10, 40));
    reset_tile(1);
    drain_percent = 100;

    done = completions;
    request_load(0, random_subimage());
    wait_done(done + 1);

    // At full rate a row's two view pairs issue in consecutive cycles, and a
    // beat leaves every second cycle. A reset one cycle apart on the same
    // side of a beat therefore meets the engine once between the pairs of a
    // row and once between rows, at the shortest reset and at the spine's.
    for (int n = 0; n < 4; n++) begin
      request_load(0, random_subimage());
      wait_pixel_beat(random_between(8, 240));
      step(n % 2);
      reset_tile(n < 2 ? 1 : 4);
    end

    // idle, then a subimage that must not see stale state
    step(random_between(10, 60));
    reset_tile(1);
    request_load(0, random_subimage());
    wait_done(done + 2);
  endtask

  task automatic test_order();
    int first;

    write_set(0);

    // two beats trade places, and each is still written where its tags point
    request_load(0, random_subimage(), random_between(1, 180));
    wait_pixel_beat(random_between(1, 200));

    // level-0 entries of set 1 while busy, after pass 1 has used them
    write_entries(1, 0, 31);
    wait_done(1);
    wait_idle();
    write_entries(1, 32, ANGLE_ENTRIES - 1);
    request_load(1, random_subimage());
    wait_done(2);

    reset_tile(1);
    step(STATUS_DELAY);

    // A beat in the passes, with no load open, must change neither this
    // subimage nor the count of the next load.
    first = random_subimage();
    request_load(1, first);
    request_load(1, (first + 1 + random_below(8)) % SUBIMAGES);
    wait_loaded(loads_finished + 1);
    step(random_between(20, PASS_CYCLES - 100));
    stray_beat = 1'b1;
    wait_done(4);

    reset_tile(1);
    step(STATUS_DELAY);

    // a swap across a view boundary, with no angle error
    request_load(1, random_subimage(), 5);
    wait_done(5);
  endtask

  task automatic test_enable();
    // held off through a reset
    cfg_enable = 1'b0;
    reset_tile(1);
    write_set(0);
    request_load(0, random_subimage());
    step(300);
    if (loads_started != 0)
      fail("a load started while cfg_enable was low");
    cfg_enable = 1'b1;
    wait_loaded(1);

    // the next in_free withheld for a long stretch, then sent once
    step(random_between(10, 300));
    cfg_enable = 1'b0;
    request_load(0, random_subimage());
    wait_done(1);
    step(random_between(100, 400));
    if (loads_started != 1)
      fail("a load started while cfg_enable was low");
    cfg_enable = 1'b1;
    wait_done(2);

    // short drops while loading and in the passes change nothing
    request_load(0, random_subimage());
    wait_load_position(100);
    cfg_enable = 1'b0;
    step(2);
    cfg_enable = 1'b1;
    wait_loaded(3);
    step(500);
    cfg_enable = 1'b0;
    step(3);
    cfg_enable = 1'b1;
    wait_done(3);
  endtask

  task automatic test_sets();
    int pick[SETS] = '{11, 14, 12, 11, 14, 12};
    drain_percent = 80;
    for (int a = 0; a < SETS; a++) begin
      write_set(a, 1'b1);
      request_load(a, pick[a]);
      wait_done(a + 1);
    end
  endtask

  // One set of the cases, then sets from random ANGLE_START and ANGLE_STEP
  // values, which reach angle bits that the cases leave at one value.
  task automatic test_random();
    int set_index;
    logic [15:0] start;
    logic [15:0] step_angle;
    check_reference();
    gap_percent = random_between(0, 50);
    for (int round = 0; round <= DRAWN_SETS; round++) begin
      if (round == 0) begin
        set_index = random_below(SETS);
      end else begin
        set_index = SETS + round - 1;
        start = 16'(next_random());
        step_angle = 16'(next_random());
        $display("angle set %0d: ANGLE_START %04h ANGLE_STEP %04h, pixels from the bench's own arithmetic",
                 set_index, start, step_angle);
        draw_angles(set_index, start, step_angle);
      end
      write_set(set_index);
      for (int n = 0; n < 2; n++)
        request_load(set_index, random_below(SUBIMAGES));

      while (completions < 2 * (round + 1)) begin
        drain_percent = random_between(30, 100);
        step(random_between(50, 500));
        if (random_below(4) == 0) begin
          cfg_enable = 1'b0;
          step(random_between(1, 200));
          cfg_enable = 1'b1;
        end
      end
    end
    drain_percent = 100;
  endtask

  // reference arithmetic of the angle unit and the tile
  localparam int CORDIC_ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                      652, 326, 163, 81, 41, 20, 10, 5};
  localparam int LEVEL_BASE [4] = '{0, 32, 48, 56};
  localparam int LEVEL_SAMPLES = 1536;

  function automatic logic [31:0] cordic(logic [16:0] phase);
    logic signed [20:0] x;
    logic signed [20:0] y;
    logic signed [20:0] z;
    logic signed [20:0] x_shifted;
    logic signed [20:0] y_shifted;
    logic [15:0] c;
    logic [15:0] s;

    x = 21'sd159188;
    y = '0;
    z = 21'({phase[14:0], 3'b000});
    for (int k = 0; k < 16; k++) begin
      x_shifted = x >>> k;
      y_shifted = y >>> k;
      if (!z[20]) begin
        x = x - y_shifted;
        y = y + x_shifted;
        z = z - 21'(CORDIC_ATAN[k]);
      end else begin
        x = x + y_shifted;
        y = y - x_shifted;
        z = z + 21'(CORDIC_ATAN[k]);
      end
    end
    c = 16'((x + 21'sd8) >>> 4);
    s = 16'((y + 21'sd8) >>> 4);

    case (phase[16:15])
      2'd0: return {c, s};
      2'd1: return {-s, c};
      2'd2: return {-c, -s};
      default: return {s, -c};
    endcase
  endfunction

  // The reference loops run over flat indices. Nested loops of constant
  // length are unrolled when the bench is compiled, which exhausts memory.
  function automatic void draw_angles(int set_index, logic [15:0] start, logic [15:0] step_angle);
    int level;
    int index;
    longint phase;
    for (int e = 0; e < ANGLE_ENTRIES; e++) begin
      level = e < 32 ? 0 : e < 48 ? 1 : e < 56 ? 2 : 3;
      index = e - LEVEL_BASE[level];
      phase = 2 * longint'(start) + ((1 << level) - 1) * longint'($signed(step_angle))
              + index * (2 << level) * longint'($signed(step_angle));
      angle_rom[set_index * ANGLE_ENTRIES + e] = cordic(17'(phase));
    end
  endfunction

  // samples of each level by subimage, view and bin, 1,536 at every level
  int level_samples [4][LEVEL_SAMPLES];

  function automatic int interp(int level, int view_start, int bin_count, int position, int fraction);
    int low;
    int high;
    if (position < 0 || position >= bin_count - 1) begin
      fail($sformatf("reference: position %0d outside a view of %0d bins", position, bin_count));
      return 0;
    end
    low = level_samples[level][view_start + position];
    high = level_samples[level][view_start + position + 1];
    return low + (((high - low) * fraction) >>> 8);
  endfunction

  function automatic int angle_cos(int set_index, int entry);
    return int'(signed'(angle_rom[set_index * ANGLE_ENTRIES + entry][31:16]));
  endfunction

  function automatic int angle_sin(int set_index, int entry);
    return int'(signed'(angle_rom[set_index * ANGLE_ENTRIES + entry][15:0]));
  endfunction

  function automatic void reference_pixels(int set_index, int subimage);
    logic [127:0] beat;
    logic [79:0] word;
    int width;
    int views;
    int bin_count;
    int child_bins;
    int child;
    int j;
    int b;
    int total;
    int position;
    int entry;
    int block;
    int row;
    int column;
    int x0;
    int y0;

    // level 0 from the sinogram beats
    for (int n = 0; n < LEVEL_SAMPLES; n++) begin
      beat = sino_rom[subimage * BEATS_PER_SUBIMAGE + n / 8];
      level_samples[0][n] = int'(signed'(beat[16 * (n % 8) +: 16]));
    end

    // decimation passes, child 4c + q of parent c
    for (int pass = 1; pass <= 3; pass++) begin
      width = 64 >> pass;
      views = 32 >> (pass - 1);
      bin_count = 3 * width / 2;
      child_bins = 3 * width / 4;
      for (int n = 0; n < LEVEL_SAMPLES; n++) begin
        child = n / (views / 2 * child_bins);
        j = n / child_bins % (views / 2);
        b = n % child_bins;
        total = 0;
        for (int v = 2 * j; v <= 2 * j + 1; v++) begin
          entry = LEVEL_BASE[pass - 1] + v;
          position = (b + 3 * width / 8) * 16384
                     + ((child & 1) * 2 - 1) * angle_cos(set_index, entry) * (width / 4)
                     + ((child >> 1 & 1) * 2 - 1) * angle_sin(set_index, entry) * (width / 4);
          total += interp(pass - 1, ((child >> 2) * views + v) * bin_count, bin_count, position >>> 14,
                          (position >>> 6) & 255);
        end
        level_samples[pass][n] = total >>> 1;
      end
    end

    // backprojection, beats in the order c3, then row
    for (int n = 0; n < PIXEL_BEATS * 4; n++) begin
      block = n / 16;
      row = n / 4 % 4;
      column = n % 4;
      x0 = 16 * (block >> 4 & 1) + 8 * (block >> 2 & 1) + 4 * (block & 1);
      y0 = 16 * (block >> 5 & 1) + 8 * (block >> 3 & 1) + 4 * (block >> 1 & 1);
      total = 0;
      for (int h = 0; h < 4; h++) begin
        position = (2 * column - 3) * angle_cos(set_index, LEVEL_BASE[3] + h)
                   + (2 * row - 3) * angle_sin(set_index, LEVEL_BASE[3] + h) + 5 * 16384;
        total += interp(3, (block * 4 + h) * 6, 6, position >>> 15, (position >>> 7) & 255);
      end
      if (column == 0) begin
        word = '0;
        word[73:69] = 5'(y0 + row);
        word[68:64] = 5'(x0);
      end
      word[16 * column +: 16] = 16'(total >>> 2);
      if (column == 3)
        pixel_rom[(set_index * SUBIMAGES + subimage) * PIXEL_BEATS + n / 4] = word;
    end
  endfunction

  // The bench's arithmetic must give every angle and pixel of the cases.
  function automatic void check_reference();
    int set_index;
    int subimage;
    int wrong = 0;
    for (int n = 0; n < SETS * SUBIMAGES; n++) begin
      set_index = n / SUBIMAGES;
      subimage = n % SUBIMAGES;
      if (subimage == 0) begin
        draw_angles(SETS, set_rom[set_index][31:16], set_rom[set_index][15:0]);
        for (int e = 0; e < ANGLE_ENTRIES; e++)
          if (angle_rom[SETS * ANGLE_ENTRIES + e] !== angle_rom[set_index * ANGLE_ENTRIES + e])
            wrong++;
      end
      reference_pixels(SETS, subimage);
      for (int beat = 0; beat < PIXEL_BEATS; beat++)
        if (pixel_rom[(SETS * SUBIMAGES + subimage) * PIXEL_BEATS + beat]
            !== pixel_rom[(set_index * SUBIMAGES + subimage) * PIXEL_BEATS + beat])
          wrong++;
    end
    if (wrong > 0)
      fail($sformatf("the bench's arithmetic differs from the cases in %0d angles and beats", wrong));
  endfunction

  // vectors
  task automatic read_vectors();
    for (int n = 0; n < $size(set_rom); n++)
      set_rom[n] = 32'h8000_8000;
    for (int n = 0; n < $size(angle_rom); n++)
      angle_rom[n] = 32'h8000_8000;
    for (int n = 0; n < $size(sino_rom); n++)
      sino_rom[n] = {4{32'hdead_beef}};
    for (int n = 0; n < $size(pixel_rom); n++)
      pixel_rom[n] = '1;

    $readmemh("tests/cases/angle_sets.hex", set_rom);
    $readmemh("tests/cases/angles.hex", angle_rom, 0, SETS * ANGLE_ENTRIES - 1);
    $readmemh("tests/cases/sino.hex", sino_rom);
    $readmemh("tests/cases/pixels.hex", pixel_rom, 0, SETS * SUBIMAGES * PIXEL_BEATS - 1);

    // a short file leaves the fill pattern behind
    if (set_rom[SETS - 1] == 32'h8000_8000)
      fail("tests/cases/angle_sets.hex is short");
    if (angle_rom[SETS * ANGLE_ENTRIES - 1] == 32'h8000_8000)
      fail("tests/cases/angles.hex is short");
    if (sino_rom[$size(sino_rom) - 1] == {4{32'hdead_beef}})
      fail("tests/cases/sino.hex is short");
    for (int n = 0; n < SETS * SUBIMAGES * PIXEL_BEATS; n++)
      if (pixel_rom[n][79:74] != 6'd0) begin
        fail("tests/cases/pixels.hex is short or malformed");
        break;
      end
  endtask

  // run
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    read_vectors();
    if (errors > 0)
      finish_run();

    reset_cycles = 4;
    step(6 + RESET_DELAY);

    case (test_name)
      "workload": test_workload();
      "impulse": test_impulse();
      "fullscale": test_fullscale();
      "credits": test_credits();
      "reset": test_reset();
      "order": test_order();
      "enable": test_enable();
      "sets": test_sets();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    step(2 * STATUS_DELAY);
    if (load_queue.size() > 0 || angle_queue.size() > 0)
      fail("requests left over at the end");
    $display("test %s: %0d subimages loaded, %0d completed, %0d pixel beats checked in %0d cycles",
             test_name, loads_finished, completions, beats_checked, cycle);
    finish_run();
  end

  // watchdog
  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    fail($sformatf("watchdog: the run passed %0d cycles", RUN_LIMIT));
    finish_run();
  end

endmodule
