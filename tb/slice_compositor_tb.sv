// Slice compositor testbench
`timescale 1ns/1ps

module slice_compositor_tb;

  localparam int LATENCY = 50;
  localparam int RING_BITS = 220;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_OPS = 128;
  localparam int MAX_OUTPUTS = 32768;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_REPORTS = 20;

  localparam int EVENT_RESET_LOW = 1;
  localparam int EVENT_RESET_HIGH = 2;
  localparam int EVENT_RING_RESET_LOW = 3;
  localparam int EVENT_RING_RESET_HIGH = 4;
  localparam int EVENT_JUNK_ON = 5;
  localparam int EVENT_JUNK_OFF = 6;
  localparam int EVENT_END = 15;

  // Ports
  logic clk;
  logic rst_n;
  logic pix_valid;
  logic pix_frame;
  logic pix_line;
  logic [9:0] pix_slice0;
  logic [9:0] pix_slice1;
  logic [9:0] pix_slice2;
  logic fused_valid;
  logic fused_frame;
  logic fused_line;
  logic [11:0] fused_pixel;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in;
  logic ring_shift;
  logic ring_update;
  logic ring_out;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  slice_compositor dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_frame(pix_frame),
    .pix_line(pix_line),
    .pix_slice0(pix_slice0),
    .pix_slice1(pix_slice1),
    .pix_slice2(pix_slice2),
    .fused_valid(fused_valid),
    .fused_frame(fused_frame),
    .fused_line(fused_line),
    .fused_pixel(fused_pixel),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case files
  logic [71:0] beat_mem [0:MAX_BEATS];
  logic [71:0] event_mem [0:MAX_EVENTS];
  logic [223:0] ring_mem [0:4*MAX_OPS];
  logic [99:0] expect_mem [0:MAX_OUTPUTS];
  logic [59:0] frame_mem [0:MAX_FRAMES];

  string test_name;
  real period_ns;
  int beat_count;
  int event_count;
  int op_count;
  int expect_count;
  int frame_count;
  int end_cycle;

  // Bench state
  int cycle;
  int failures;
  int reports;
  bit checking;
  bit junk;
  bit finished;

  // Report one failure
  task automatic fail(input string message);
    failures++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("BENCH MISMATCH %s: cycle %0d: %s", test_name, cycle, message);
    end
  endtask

  // Load one case file and check its header
  function automatic bit header_ok(input logic [15:0] found, input logic [15:0] magic);
    return found == magic;
  endfunction

  initial begin
    failures = 0;
    reports = 0;
    checking = 0;
    junk = 0;
    finished = 0;
    cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $error("no test name");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    $display("bench: test %s, clk period %0.3f ns, ring_clk period %0.3f ns", test_name, period_ns,
             4.0 * period_ns);

    beat_mem[0] = '0;
    event_mem[0] = '0;
    ring_mem[0] = '0;
    expect_mem[0] = '0;
    frame_mem[0] = '0;
    $readmemh({"tests/cases/", test_name, ".beats.hex"}, beat_mem);
    $readmemh({"tests/cases/", test_name, ".events.hex"}, event_mem);
    $readmemh({"tests/cases/", test_name, ".ring.hex"}, ring_mem);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", test_name, ".frames.hex"}, frame_mem);
    if (!header_ok(beat_mem[0][71:56], 16'h5C01) || !header_ok(event_mem[0][71:56], 16'h5C02)
        || !header_ok(ring_mem[0][223:208], 16'h5C03) || !header_ok(expect_mem[0][99:84], 16'h5C04)
        || !header_ok(frame_mem[0][59:44], 16'h5C05)) begin
      $display("BENCH FAIL: case files of %s missing or unreadable under tests/cases", test_name);
      $error("case files unreadable");
      $finish;
    end
    beat_count = int'(beat_mem[0][31:0]);
    event_count = int'(event_mem[0][31:0]);
    op_count = int'(ring_mem[0][31:0]);
    expect_count = int'(expect_mem[0][31:0]);
    frame_count = int'(frame_mem[0][31:0]);
    end_cycle = int'(event_mem[event_count][71:40]);
    if (beat_count > MAX_BEATS || event_count > MAX_EVENTS || op_count > MAX_OPS
        || expect_count > MAX_OUTPUTS || frame_count > MAX_FRAMES
        || event_mem[event_count][39:32] != 8'(EVENT_END)) begin
      $display("BENCH FAIL: case files of %s exceed the bench's tables or lack an end", test_name);
      $error("case files malformed");
      $finish;
    end
    $display("bench: %0d beats, %0d events, %0d ring operations, %0d expected outputs in %0d frames, end at cycle %0d",
             beat_count, event_count, op_count, expect_count, frame_count, end_cycle);
  end

  // Clocks
  initial begin
    clk = 1'b0;
    #1ps;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1ps;
    #(period_ns / 4.0);
    forever begin
      ring_clk = 1'b1;
      #(2.0 * period_ns);
      ring_clk = 1'b0;
      #(2.0 * period_ns);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdog
  initial begin
    #10ns;
    #((end_cycle + 5000) * period_ns);
    $display("BENCH FAIL: watchdog at cycle %0d, end expected at cycle %0d", cycle, end_cycle);
    $error("watchdog");
    $finish;
  end

  // Pixel input and resets
  int beat_next;
  int event_next;

  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    pix_valid = 1'b0;
    pix_frame = 1'b0;
    pix_line = 1'b0;
    pix_slice0 = '0;
    pix_slice1 = '0;
    pix_slice2 = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    beat_next = 1;
    event_next = 1;
    forever begin
      @(negedge clk);

      // Apply events of this cycle
      while (event_next <= event_count && int'(event_mem[event_next][71:40]) <= cycle) begin
        logic [7:0] kind;
        kind = event_mem[event_next][39:32];
        if (int'(event_mem[event_next][71:40]) < cycle)
          fail($sformatf("event %0d missed its cycle", event_next));
        case (kind)
          8'(EVENT_RESET_LOW): begin
            rst_n = 1'b0;
            checking = 1'b1;
            $display("bench: cycle %0d: rst_n low", cycle);
          end
          8'(EVENT_RESET_HIGH): begin
            rst_n = 1'b1;
            $display("bench: cycle %0d: rst_n high", cycle);
          end
          8'(EVENT_RING_RESET_LOW): begin
            ring_rst_n = 1'b0;
            $display("bench: cycle %0d: ring_rst_n low", cycle);
          end
          8'(EVENT_RING_RESET_HIGH): begin
            ring_rst_n = 1'b1;
            $display("bench: cycle %0d: ring_rst_n high", cycle);
          end
          8'(EVENT_JUNK_ON): begin
            junk = 1'b1;
            $display("bench: cycle %0d: random traffic on", cycle);
          end
          8'(EVENT_JUNK_OFF): junk = 1'b0;
          8'(EVENT_END): finish_run();
          default: fail($sformatf("unknown event kind %0d", kind));
        endcase
        event_next++;
      end

      // Drive this cycle's beat, or noise without pix_valid
      if (junk) begin
        pix_valid = 1'($urandom);
        pix_frame = 1'($urandom);
        pix_line = 1'($urandom);
        pix_slice0 = 10'($urandom);
        pix_slice1 = 10'($urandom);
        pix_slice2 = 10'($urandom);
      end else if (beat_next <= beat_count && int'(beat_mem[beat_next][71:40]) == cycle) begin
        pix_valid = 1'b1;
        pix_frame = beat_mem[beat_next][37];
        pix_line = beat_mem[beat_next][36];
        pix_slice2 = beat_mem[beat_next][33:24];
        pix_slice1 = beat_mem[beat_next][21:12];
        pix_slice0 = beat_mem[beat_next][9:0];
        beat_next++;
      end else begin
        if (beat_next <= beat_count && int'(beat_mem[beat_next][71:40]) < cycle) begin
          fail($sformatf("beat %0d missed its cycle", beat_next));
          beat_next++;
        end
        pix_valid = 1'b0;
        pix_frame = 1'($urandom);
        pix_line = 1'($urandom);
        pix_slice0 = 10'($urandom);
        pix_slice1 = 10'($urandom);
        pix_slice2 = 10'($urandom);
      end
    end
  end

  // Configuration ring
  int ring_index;
  int op_next;
  int op_step;
  bit op_running;
  int op_shifts;
  int op_updates;
  bit op_shift_with_update;
  logic [RING_BITS-1:0] op_write;
  logic [RING_BITS-1:0] op_captured;
  int ops_done;

  task automatic check_op(input int index);
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] mask;
    logic [RING_BITS-1:0] wrong;
    expected = ring_mem[4 * index + 3][RING_BITS-1:0];
    mask = ring_mem[4 * index + 4][RING_BITS-1:0];
    wrong = (op_captured ^ expected) & mask;
    if (wrong != '0) begin
      fail($sformatf("ring op %0d read back wrong bits %h (got %h, expected %h under mask %h)", index,
                     wrong, op_captured & mask, expected & mask, mask));
    end else begin
      $display("bench: cycle %0d: ring op %0d read back: frames %0d, errors %b, refused %b, airlight %0d %0d %0d, %0d of 220 bits checked",
               cycle, index, op_captured[45:30], op_captured[49:46], op_captured[50], op_captured[9:0],
               op_captured[19:10], op_captured[29:20], $countones(mask));
    end
  endtask

  initial begin
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_index = -1;
    op_next = 0;
    op_running = 0;
    ops_done = 0;
    forever begin
      @(negedge ring_clk);
      ring_index++;
      if (cycle != 4 * ring_index + 2)
        fail($sformatf("ring negedge %0d fell in clk cycle %0d", ring_index, cycle));

      // Start the next operation once its cycle is reached
      if (!op_running && !junk && op_next < op_count
          && cycle >= int'(ring_mem[4 * op_next + 1][191:160])) begin
        if (ring_index != int'(ring_mem[4 * op_next + 1][159:128]))
          fail($sformatf("ring op %0d started at negedge %0d, the case expects %0d", op_next, ring_index,
                         int'(ring_mem[4 * op_next + 1][159:128])));
        op_running = 1;
        op_step = 0;
        op_shifts = int'(ring_mem[4 * op_next + 1][223:208]);
        op_updates = int'(ring_mem[4 * op_next + 1][207:200]);
        op_shift_with_update = ring_mem[4 * op_next + 1][192];
        op_write = ring_mem[4 * op_next + 2][RING_BITS-1:0];
        op_captured = '0;
      end

      if (junk) begin
        ring_in = 1'($urandom);
        ring_shift = 1'($urandom);
        ring_update = ($urandom % 8) == 0;
      end else if (op_running) begin
        if (op_step < op_shifts) begin
          op_captured[op_step] = ring_out;
          ring_in = op_write[op_step];
          ring_shift = 1'b1;
          ring_update = 1'b0;
        end else begin
          ring_in = 1'($urandom);
          ring_shift = op_shift_with_update;
          ring_update = 1'b1;
        end
        op_step++;
        if (op_step == op_shifts + op_updates) begin
          if (op_shifts > 0)
            check_op(op_next);
          else
            $display("bench: cycle %0d: ring op %0d: update only", cycle, op_next);
          op_running = 0;
          op_next++;
          ops_done++;
        end
      end else begin
        ring_in = 1'($urandom);
        ring_shift = 1'b0;
        ring_update = 1'b0;
      end
    end
  end

  // Fused output
  int output_next;
  int latency_min;
  int latency_max;
  int first_output_cycle;
  int last_output_cycle;
  int line_first_cycle;
  int line_beats;
  longint line_span;
  longint line_intervals;
  int frame_index;
  int frame_pixel_errors;
  int frame_latency_min;
  int frame_latency_max;
  bit frame_alt;
  bit match_a;
  bit match_b;
  int geometry_frame;
  int geometry_column;
  int geometry_row;
  int geometry_count;
  int frames_seen;

  task automatic close_frame();
    if (frame_index >= 0) begin
      if (frame_alt && !match_a && !match_b)
        fail($sformatf("frame %0d matches neither allowed configuration", frame_index));
      else if (frame_alt && match_a)
        $display("bench: cycle %0d: frame %0d out, earlier configuration, latency %0d to %0d", cycle,
                 frame_index, frame_latency_min, frame_latency_max);
      else if (frame_alt)
        $display("bench: cycle %0d: frame %0d out, later configuration, latency %0d to %0d", cycle,
                 frame_index, frame_latency_min, frame_latency_max);
      else
        $display("bench: cycle %0d: frame %0d out, %0d pixels wrong, latency %0d to %0d", cycle, frame_index,
                 frame_pixel_errors, frame_latency_min, frame_latency_max);
    end
  endtask

  task automatic close_geometry();
    if (geometry_frame >= 0) begin
      if (geometry_count != int'(frame_mem[geometry_frame + 1][35:4]))
        fail($sformatf("frame %0d gave %0d beats, expected %0d", geometry_frame, geometry_count,
                       int'(frame_mem[geometry_frame + 1][35:4])));
    end
  endtask

  task automatic check_beat();
    logic [99:0] entry;
    int complete;
    int latency;
    int width;
    int x;
    int y;
    bit alt;
    bit first;
    bit line;
    logic [11:0] pixel_a;
    logic [11:0] pixel_b;

    if (output_next > expect_count) begin
      fail($sformatf("unexpected output beat %0d, pixel %0d", output_next, fused_pixel));
      return;
    end
    entry = expect_mem[output_next];
    complete = int'(entry[99:68]);
    x = int'(entry[51:40]);
    y = int'(entry[39:28]);
    alt = entry[26];
    first = entry[25];
    line = entry[24];
    pixel_a = entry[23:12];
    pixel_b = entry[11:0];

    // Frame boundaries and configuration outcome
    if (int'(entry[67:52]) != frame_index) begin
      close_frame();
      frame_index = int'(entry[67:52]);
      frame_pixel_errors = 0;
      frame_latency_min = 1 << 30;
      frame_latency_max = -1;
      frame_alt = alt;
      match_a = 1;
      match_b = 1;
    end

    // Pixel and flags against the model
    if (fused_frame !== first || fused_line !== line)
      fail($sformatf("frame %0d pixel (%0d, %0d): flags frame %b line %b, expected %b %b", frame_index, x, y,
                     fused_frame, fused_line, first, line));
    if (alt) begin
      match_a &= fused_pixel == pixel_a;
      match_b &= fused_pixel == pixel_b;
    end else if (fused_pixel !== pixel_a) begin
      frame_pixel_errors++;
      fail($sformatf("frame %0d pixel (%0d, %0d): got %0d, expected %0d", frame_index, x, y, fused_pixel,
                     pixel_a));
    end

    // Latency from the completing beat
    latency = cycle - complete;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency < frame_latency_min)
      frame_latency_min = latency;
    if (latency > frame_latency_max)
      frame_latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("frame %0d pixel (%0d, %0d): latency %0d cycles, expected %0d", frame_index, x, y,
                     latency, LATENCY));

    // Geometry from the output flags alone
    if (fused_frame) begin
      close_geometry();
      geometry_frame = frame_index;
      geometry_column = 0;
      geometry_row = 0;
      geometry_count = 0;
      frames_seen++;
    end else if (geometry_frame < 0) begin
      fail("output beat before the first frame flag");
    end
    if (geometry_frame >= 0) begin
      width = int'(frame_mem[geometry_frame + 1][59:48]);
      if (fused_line !== (geometry_column == width - 1))
        fail($sformatf("line flag %b at column %0d of width %0d", fused_line, geometry_column, width));
      geometry_column++;
      geometry_count++;
      if (geometry_column == width) begin
        geometry_column = 0;
        geometry_row++;
      end
    end

    // Output cadence within lines
    if (first_output_cycle < 0)
      first_output_cycle = cycle;
    last_output_cycle = cycle;
    if (line_beats == 0)
      line_first_cycle = cycle;
    line_beats++;
    if (fused_line) begin
      line_span += cycle - line_first_cycle;
      line_intervals += line_beats - 1;
      line_beats = 0;
    end
    output_next++;
  endtask

  initial begin
    output_next = 1;
    latency_min = 1 << 30;
    latency_max = -1;
    first_output_cycle = -1;
    last_output_cycle = -1;
    line_beats = 0;
    line_span = 0;
    line_intervals = 0;
    frame_index = -1;
    frame_alt = 0;
    geometry_frame = -1;
    frames_seen = 0;
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (checking && !finished) begin
        if (fused_valid === 1'b1)
          check_beat();
        else if (fused_valid !== 1'b0 || fused_frame !== 1'b0 || fused_line !== 1'b0 || fused_pixel !== '0)
          fail($sformatf("outputs %b %b %b %h without a beat", fused_valid, fused_frame, fused_line,
                         fused_pixel));
      end
    end
  end

  // End of run
  task automatic finish_run();
    real cycles_per_pixel;
    finished = 1;
    close_frame();
    close_geometry();
    if (output_next != expect_count + 1)
      fail($sformatf("%0d of %0d expected output beats arrived", output_next - 1, expect_count));
    if (beat_next != beat_count + 1)
      fail($sformatf("%0d of %0d beats sent", beat_next - 1, beat_count));
    if (ops_done != op_count)
      fail($sformatf("%0d of %0d ring operations done", ops_done, op_count));
    if (expect_count > 0 && latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    $display("bench: %0d output beats in %0d frames, latency %0d to %0d cycles", output_next - 1, frames_seen,
             latency_min, latency_max);
    if (expect_count > 0)
      $display("FIGURE pipeline_cycles %0d", latency_max);
    if (test_name == "workload") begin
      if (line_intervals == 0) begin
        fail("no output lines measured");
      end else begin
        cycles_per_pixel = real'(line_span) / real'(line_intervals);
        $display("bench: %0d output beats from cycle %0d to %0d, %0.3f cycles a beat with blanking",
                 output_next - 1, first_output_cycle, last_output_cycle,
                 real'(last_output_cycle - first_output_cycle) / real'(output_next - 1));
        $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d failures", failures);
      $display("BENCH FAIL");
      $error("%s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

endmodule
