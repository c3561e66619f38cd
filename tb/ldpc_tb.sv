`timescale 1ns / 1ps

module ldpc_tb;
  import ldpc_pkg::*;

  localparam int MAX_CASES = 48;
  localparam int CODE_LLRS = 9600;
  localparam int PAIRS = CODE_LLRS / 2;
  localparam int FRAME_WORDS = DATA_WORDS + 1;
  localparam logic [63:0] ABORT_WORD = 64'h40;
  localparam logic [23:0] LARGE_TABLE = 24'h2526E5;  // entries 5,4,3,3,2,2,1,1

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ITER_LIMIT = 16'h0004;
  localparam logic [15:0] ADDR_CORR_TABLE = 16'h0008;
  localparam logic [15:0] ADDR_ENGINE_STATE = 16'h000C;
  localparam logic [15:0] ADDR_STARTED = 16'h0010;
  localparam logic [15:0] ADDR_DROPPED = 16'h0014;
  localparam logic [15:0] ADDR_TRUNCATED = 16'h0018;
  localparam logic [15:0] ADDR_DELIVERED = 16'h001C;
  localparam logic [15:0] ADDR_CRC_FAILED = 16'h0020;
  localparam logic [15:0] ADDR_NOT_CONVERGED = 16'h0024;
  localparam logic [15:0] ADDR_ITERATIONS = 16'h0028;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam logic [31:0] ENGINES_IDLE = 32'h0000_00FF;

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic        llr_start = 1'b0;
  logic [9:0]  llr_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  ldpc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .llr_valid (llr_valid),
    .llr_start (llr_start),
    .llr_data  (llr_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN OPTIONS
  string  test_name = "";
  string  case_dir = "tests/cases";
  real    period_ns = 0.943;
  real    reg_period_ns = 4.0;
  int     seed = 1;
  longint watchdog_cycles = 200000;
  longint cycle = 0;

  // FAILURES
  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    if (failures >= 20) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM
  // A private generator keeps the stimulus independent of $urandom seeding.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // CLOCKS
  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  // Start reg_clk off a clk edge. The 4.0 ns period then drifts against the core period.
  initial begin
    #1.37;
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  // CASES
  int          case_count = 0;
  string       case_name [MAX_CASES];
  int          case_limit [MAX_CASES];
  logic [23:0] case_table [MAX_CASES];
  int          case_iterations [MAX_CASES];
  logic        case_converged [MAX_CASES];
  logic        case_crc_pass [MAX_CASES];
  logic [4:0]  case_llr [MAX_CASES][CODE_LLRS];
  logic [63:0] case_expect [MAX_CASES][FRAME_WORDS];

  logic [7:0]  llr_file [CODE_LLRS];
  logic [63:0] expect_file [FRAME_WORDS];

  task automatic load_cases();
    int fd;
    string line;
    string name, llr_name, expect_name;
    int limit, iterations, converged, crc_pass;
    logic [23:0] table_value;

    fd = $fopen({case_dir, "/index.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "/index.txt"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 4 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s %s %s %d %h %d %d %d", name, llr_name, expect_name, limit, table_value,
                  iterations, converged, crc_pass) != 8) begin
        fail({"bad index line: ", line});
        continue;
      end
      if (case_count == MAX_CASES) begin
        fail("too many cases in the index");
        break;
      end
      for (int i = 0; i < CODE_LLRS; i++) llr_file[i] = 8'hFF;
      for (int i = 0; i < FRAME_WORDS; i++) expect_file[i] = '1;
      $readmemh({case_dir, "/", llr_name}, llr_file);
      $readmemh({case_dir, "/", expect_name}, expect_file);
      for (int i = 0; i < CODE_LLRS; i++) begin
        if (llr_file[i] > 8'h1F) fail($sformatf("%s: LLR %0d missing or out of range", name, i));
        case_llr[case_count][i] = llr_file[i][4:0];
      end
      for (int i = 0; i < FRAME_WORDS; i++) case_expect[case_count][i] = expect_file[i];

      // The model writes the status word with engine and sequence number zero.
      if (expect_file[DATA_WORDS][31:6] != '0 || expect_file[DATA_WORDS][3:0] != 4'(iterations) ||
          expect_file[DATA_WORDS][4] != converged[0] || expect_file[DATA_WORDS][5] != crc_pass[0])
        fail($sformatf("%s: status line %h disagrees with the index", name, expect_file[DATA_WORDS]));

      case_name[case_count] = name;
      case_limit[case_count] = limit;
      case_table[case_count] = table_value;
      case_iterations[case_count] = iterations;
      case_converged[case_count] = converged[0];
      case_crc_pass[case_count] = crc_pass[0];
      case_count++;
    end
    $fclose(fd);
    $display("loaded %0d cases from %s", case_count, case_dir);
  endtask

  function automatic int find_case(string name);
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name) return i;
    fail({"case not in the index: ", name});
    return 0;
  endfunction

  function automatic int hard_case(int n);
    int found = 0;
    int count = 0;
    for (int i = 0; i < case_count; i++)
      if (case_name[i].substr(0, 4) == "hard_") count++;
    if (count == 0) begin
      fail("no hard cases in the index");
      return 0;
    end
    for (int i = 0; i < case_count; i++)
      if (case_name[i].substr(0, 4) == "hard_") begin
        if (found == n % count) return i;
        found++;
      end
    return 0;
  endfunction

  // EXPECTED STATE
  // The bench keeps its own dispatcher and counters, written from the interface rules,
  // and predicts the engine and sequence number of every frame.
  typedef struct packed {
    logic [15:0] case_id;
    logic [2:0]  engine;
    logic [15:0] sequence_number;
    logic [31:0] last_pair;  // cycle of its last LLR pair, 0 while it loads
  } frame_t;

  frame_t             frames [$];
  logic [15:0]        model_sequence = '0;
  int                 model_last_engine = ENGINES - 1;
  int                 model_loading = -1;
  int                 model_loaded_pairs = 0;
  int                 codewords_started = 0;
  logic [3:0]         expected_iter_limit = 4'd15;
  logic [23:0]        expected_corr_table = CORR_TABLE_RESET;

  logic [31:0] expected_started = '0;
  logic [31:0] expected_dropped = '0;
  logic [31:0] expected_truncated = '0;
  logic [31:0] expected_delivered = '0;
  logic [31:0] expected_crc_failed = '0;
  logic [31:0] expected_not_converged = '0;
  logic [31:0] expected_iterations = '0;

  // ENGINE OCCUPANCY
  // An engine copies its decisions into a save area and is free again while that frame
  // waits for the output. It holds at most one saved frame, so a second decode that ends
  // before the saved frame is sent keeps the engine busy until the frame has gone and the
  // new one is saved. Decode and save times come from the plan's cycle budget, so each
  // engine is predicted busy, free, or either inside a window that a test must avoid.
  localparam int ITERATION_CYCLES = 12 * (GROUP_WORDS * 25 + 33);
  localparam int PACKING_CYCLES = 60;
  localparam int SAVE_CYCLES = 200;
  localparam int LINK_CYCLES = 10;
  localparam int NEAR_WORD = 120;  // the engine may have sent its last word once this one leaves the pins

  // FIRST WORD
  // A frame that heads the output order when its engine saves it gets its credits once the
  // engine's done status reaches the collector. Its first word is then offered exactly
  // FIRST_WORD_CYCLES after its last LLR pair, beyond its iterations. The value covers
  // packing, the stop decision, the 181-cycle copy and the credit loop, and was measured on
  // the frozen RTL at 16 row units. A frame behind another one can only come later.
  localparam int FIRST_WORD_CYCLES = 205;

  localparam int ENGINE_BUSY = 0;
  localparam int ENGINE_FREE = 1;
  localparam int ENGINE_EITHER = 2;

  int     engine_held [ENGINES] = '{default: 0};         // frames the top holds for the engine, at most 2
  longint engine_loaded [ENGINES] = '{default: -1};      // last pair of its newest codeword, -1 while loading
  int     engine_iterations [ENGINES] = '{default: 0};   // iterations of its newest codeword
  longint engine_older_near [ENGINES] = '{default: -1};  // its older frame passed NEAR_WORD at the pins
  longint engine_older_gone [ENGINES] = '{default: -1};  // its older frame's status word left the pins

  function automatic int engine_state(int engine);
    longint decoded, save_from, save_to;
    if (engine_held[engine] == 0) return ENGINE_FREE;
    if (engine_loaded[engine] < 0) return ENGINE_BUSY;
    decoded = engine_loaded[engine] + longint'(engine_iterations[engine]) * ITERATION_CYCLES;
    if (engine_held[engine] == 2)
      return (engine_older_near[engine] < 0 || cycle < decoded) ? ENGINE_BUSY : ENGINE_EITHER;

    // The newest frame is saved once it has decoded and the older frame has gone
    save_from = decoded > engine_older_near[engine] ? decoded : engine_older_near[engine];
    save_to = decoded + PACKING_CYCLES;
    if (engine_older_gone[engine] > save_to) save_to = engine_older_gone[engine];
    if (cycle < save_from) return ENGINE_BUSY;
    if (cycle > save_to + SAVE_CYCLES + LINK_CYCLES) return ENGINE_FREE;
    return ENGINE_EITHER;
  endfunction

  function automatic logic [ENGINES-1:0] engines_busy();
    logic [ENGINES-1:0] busy;
    for (int e = 0; e < ENGINES; e++) busy[e] = engine_state(e) != ENGINE_FREE;
    return busy;
  endfunction

  // ENGINE_STATE as predicted: free for dispatch in [7:0], holding a codeword in [15:8]
  function automatic logic [31:0] model_engine_state();
    logic [31:0] value = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_state(e) == ENGINE_EITHER)
        fail($sformatf("bench: ENGINE_STATE read while engine %0d may or may not be free", e));
      value[e] = engine_state(e) == ENGINE_FREE;
      value[8 + e] = engine_held[e] > 0;
    end
    return value;
  endfunction

  function automatic void model_reset();
    frames.delete();
    output_closed = -1;
    first_offered = 1'b0;
    delivered_sequence.delete();
    model_sequence = '0;
    model_last_engine = ENGINES - 1;
    model_loading = -1;
    model_loaded_pairs = 0;
    for (int e = 0; e < ENGINES; e++) engine_held[e] = 0;
    expected_iter_limit = 4'd15;
    expected_corr_table = CORR_TABLE_RESET;
    expected_started = '0;
    expected_dropped = '0;
    expected_truncated = '0;
    expected_delivered = '0;
    expected_crc_failed = '0;
    expected_not_converged = '0;
    expected_iterations = '0;
  endfunction

  // Called in the cycle before the start is sampled.
  function automatic void model_start(int id);
    frame_t frame;
    int engine = -1;
    logic same_result;

    // A case decoded under another limit gives the same frame if it converged below both limits.
    same_result = case_limit[id] == int'(expected_iter_limit) ||
                  (case_converged[id] && case_iterations[id] < int'(expected_iter_limit));
    if (!same_result || case_table[id] != expected_corr_table)
      fail($sformatf("bench: case %s needs limit %0d table %h, registers hold %0d %h", case_name[id],
                     case_limit[id], case_table[id], expected_iter_limit, expected_corr_table));

    expected_started++;
    codewords_started++;
    if (model_loading >= 0 && model_loaded_pairs < PAIRS) begin
      expected_truncated++;
      engine_iterations[model_loading] = case_iterations[id];
      frame = frames.pop_back();
      frame.case_id = 16'(id);
      frame.sequence_number = model_sequence;
      frame.last_pair = '0;
      frames.push_back(frame);
    end else begin
      for (int i = 1; i <= ENGINES; i++) begin
        int candidate = (model_last_engine + i) % ENGINES;
        int state = engine_state(candidate);
        if (engine < 0 && state == ENGINE_EITHER)
          fail($sformatf("bench: start of %s while engine %0d may or may not be free", case_name[id], candidate));
        if (engine < 0 && state != ENGINE_BUSY) engine = candidate;
      end
      if (engine < 0) begin
        expected_dropped++;
      end else begin
        engine_held[engine]++;
        engine_older_near[engine] = -1;
        engine_older_gone[engine] = -1;
        model_last_engine = engine;
        frame.case_id = 16'(id);
        frame.engine = 3'(engine);
        frame.sequence_number = model_sequence;
        frame.last_pair = '0;
        frames.push_back(frame);
      end
      model_loading = engine;
    end
    if (model_loading >= 0) begin
      engine_loaded[model_loading] = -1;
      engine_iterations[model_loading] = case_iterations[id];
    end
    model_loaded_pairs = 0;
    model_sequence++;
  endfunction

  function automatic logic [63:0] expected_status(frame_t frame);
    logic [63:0] status;
    status = case_expect[int'(frame.case_id)][DATA_WORDS];
    status[10:8] = frame.engine;
    status[31:16] = frame.sequence_number;
    return status;
  endfunction

  // OUTPUT CHECKS
  int          edges_high = 0;
  int          edges_low = 0;
  logic        expect_abort = 1'b1;
  // The block's state is unknown until each reset has been released once
  // (interface, Resets), and a gate-level run starts its flops at random.
  // Words and acknowledges before then are not judged.
  logic        core_powered_up = 1'b0;
  logic        reg_powered_up = 1'b0;
  logic        abort_seen = 1'b0;
  int          word_index = 0;
  int          frame_errors = 0;
  logic [31:0] crc = '1;
  logic        held = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  int          delivered_frames = 0;
  int          measured_codewords = 0;  // frames with a lower sequence number count for the figures
  int          measured_delivered = 0;
  longint      last_status_cycle = -1;
  longint      largest_interval = 0;
  realtime     steady_from = 0;
  realtime     steady_to = 0;
  int          last_start_edge = 0;
  logic [ENGINES-1:0] early_stop_engines = '0;   // engines that delivered a codeword stopped early
  logic [ENGINES-1:0] large_table_engines = '0;  // engines that delivered one under a table entry of 4 or more
  logic [15:0] delivered_sequence [$];           // sequence numbers of the status words taken
  logic        check_consecutive = 1'b0;
  longint      output_closed = -1;               // last status or abort word taken, -1 before the abort word
  logic        first_offered = 1'b0;             // word 0 of the head frame has been seen or judged
  int          first_word_exact = 0;             // first words judged on the exact time
  longint      frame_taken_from = 0;             // cycle at which word 0 of the current frame was taken
  longint      frame_span = 0;                   // cycles from word 0 to the status word of the last frame

  function automatic logic large_entry(logic [23:0] table_value);
    for (int i = 0; i < 8; i++)
      if (table_value[3*i + 2]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] value, logic [7:0] data);
    value ^= {24'd0, data};
    for (int i = 0; i < 8; i++) value = value[0] ? (value >> 1) ^ 32'h82F6_3B78 : value >> 1;
    return value;
  endfunction

  function automatic void take_word(logic [63:0] data, logic last);
    frame_t frame;
    logic [63:0] expected;

    if (expect_abort) begin
      if (data != ABORT_WORD || !last)
        fail($sformatf("first word after core reset is %h last %b, not the abort word", data, last));
      expect_abort = 1'b0;
      output_closed = cycle;
      return;
    end
    if (frames.size() == 0) begin
      fail($sformatf("word %h last %b with no frame outstanding", data, last));
      return;
    end

    frame = frames[0];
    if (word_index == 0) frame_taken_from = cycle;
    expected = word_index < DATA_WORDS ? case_expect[int'(frame.case_id)][word_index] : expected_status(frame);
    if (data != expected || last != (word_index == DATA_WORDS)) begin
      if (frame_errors == 0)
        fail($sformatf("frame sequence %0d (%s) word %0d is %h last %b, expected %h last %b",
                       frame.sequence_number, case_name[int'(frame.case_id)], word_index, data, last, expected,
                       word_index == DATA_WORDS));
      frame_errors++;
    end

    // Own CRC-32C over bytes 0 to 1051 of the delivered data
    if (word_index < DATA_WORDS)
      for (int i = 0; i < 8; i++)
        if (8 * word_index + i < 1052) crc = crc_byte(crc, data[8*i +: 8]);
    if (word_index == DATA_WORDS - 1) begin
      crc = ~crc;
      if (data[63:32] != crc && case_crc_pass[int'(frame.case_id)])
        fail($sformatf("frame sequence %0d carries a CRC that does not check", frame.sequence_number));
    end
    if (word_index == DATA_WORDS && data[63:32] != crc)
      fail($sformatf("frame sequence %0d status CRC %h, data gives %h", frame.sequence_number, data[63:32], crc));

    if (word_index == NEAR_WORD && engine_held[frame.engine] == 2) engine_older_near[frame.engine] = cycle;
    word_index++;
    if (word_index == FRAME_WORDS) begin
      if (frame_errors > 1)
        fail($sformatf("frame sequence %0d has %0d wrong words", frame.sequence_number, frame_errors));
      void'(frames.pop_front());
      engine_held[frame.engine]--;
      if (engine_held[frame.engine] == 1) engine_older_gone[frame.engine] = cycle;
      if (check_consecutive && delivered_sequence.size() > 0 && data[31:16] != delivered_sequence[$] + 16'd1)
        fail($sformatf("sequence number %0d delivered after %0d", data[31:16], delivered_sequence[$]));
      delivered_sequence.push_back(data[31:16]);
      expected_delivered++;
      expected_crc_failed += {31'd0, !expected[5]};
      expected_not_converged += {31'd0, !expected[4]};
      expected_iterations += {28'd0, expected[3:0]};
      if (case_converged[int'(frame.case_id)]) early_stop_engines[frame.engine] = 1'b1;
      if (large_entry(case_table[int'(frame.case_id)])) large_table_engines[frame.engine] = 1'b1;
      delivered_frames++;
      frame_span = cycle - frame_taken_from;
      if (int'(frame.sequence_number) < measured_codewords) begin
        if (last_status_cycle >= 0 && cycle - last_status_cycle > largest_interval)
          largest_interval = cycle - last_status_cycle;
        if (last_status_cycle < 0) steady_from = $realtime;
        steady_to = $realtime;
        last_status_cycle = cycle;
        measured_delivered++;
      end
      word_index = 0;
      frame_errors = 0;
      crc = '1;
      output_closed = cycle;
      first_offered = 1'b0;
    end
  endfunction

  // Called while word 0 of the head frame has not been seen. The exact time applies when
  // the frame before it had left the pins before this one's decode could end.
  function automatic void check_first_word();
    frame_t frame = frames[0];
    longint decoded, due;
    logic exact;

    if (frame.last_pair == 0) begin
      if (out_valid) begin
        first_offered = 1'b1;
        fail($sformatf("frame sequence %0d offered while its codeword still loads", frame.sequence_number));
      end
      return;
    end
    decoded = longint'(frame.last_pair) + longint'(case_iterations[int'(frame.case_id)]) * ITERATION_CYCLES;
    due = decoded + FIRST_WORD_CYCLES;
    exact = output_closed >= 0 && output_closed < decoded;
    if (out_valid) begin
      first_offered = 1'b1;
      if (exact) first_word_exact++;
      if (cycle < due || (exact && cycle != due))
        fail($sformatf("frame sequence %0d (%s) first offered at cycle %0d, %s cycle %0d", frame.sequence_number,
                       case_name[int'(frame.case_id)], cycle, exact ? "expected at" : "not before", due));
    end else if (exact && cycle > due) begin
      first_offered = 1'b1;
      fail($sformatf("frame sequence %0d (%s) not offered by cycle %0d", frame.sequence_number,
                     case_name[int'(frame.case_id)], due));
    end
  endfunction

  // DETECTOR JOBS
  // Job kinds: a codeword (case and number of pairs) or filler cycles (count, valid, start).
  localparam int JOB_CODEWORD = 0;
  localparam int JOB_FILL = 1;

  int   job_kind [$];
  int   job_case [$];
  int   job_count [$];
  logic job_valid [$];
  logic job_start [$];
  int   jobs_posted = 0;
  int   jobs_done = 0;
  logic job_active = 1'b0;
  int   active_kind = 0;
  int   active_case = 0;
  int   active_count = 0;
  logic active_valid = 1'b0;
  logic active_start = 1'b0;
  int   active_pair = 0;
  int   gap_percent = 0;
  logic idle_valid = 1'b0;
  logic idle_start = 1'b0;

  function automatic void post_codeword(int id, int pairs = PAIRS);
    job_kind.push_back(JOB_CODEWORD);
    job_case.push_back(id);
    job_count.push_back(pairs);
    job_valid.push_back(1'b1);
    job_start.push_back(1'b0);
    jobs_posted++;
  endfunction

  function automatic void post_fill(int cycles, logic valid = 1'b0, logic start = 1'b0);
    job_kind.push_back(JOB_FILL);
    job_case.push_back(0);
    job_count.push_back(cycles);
    job_valid.push_back(valid);
    job_start.push_back(start);
    jobs_posted++;
  endfunction

  function automatic void detector_flush();
    jobs_done += job_kind.size() + (job_active ? 1 : 0);
    job_kind.delete();
    job_case.delete();
    job_count.delete();
    job_valid.delete();
    job_start.delete();
    job_active = 1'b0;
  endfunction

  task automatic detector_wait();
    wait (jobs_done == jobs_posted);
  endtask

  // Drives the pins for the next edge. Starts and pairs are entered in the model here.
  function automatic void detector_step();
    if (!job_active && job_kind.size() > 0) begin
      active_kind = job_kind.pop_front();
      active_case = job_case.pop_front();
      active_count = job_count.pop_front();
      active_valid = job_valid.pop_front();
      active_start = job_start.pop_front();
      active_pair = 0;
      job_active = 1'b1;
    end

    if (!job_active) begin
      llr_valid <= idle_valid;
      llr_start <= idle_valid ? idle_start : random_next() % 2 == 0;
      llr_data <= 10'(random_next());
    end else if (active_kind == JOB_FILL) begin
      llr_valid <= active_valid;
      llr_start <= active_valid ? active_start : random_next() % 2 == 0;
      llr_data <= 10'(random_next());
      active_pair++;
    end else if (gap_percent > 0 && active_pair > 0 && random_below(100) < gap_percent) begin
      llr_valid <= 1'b0;
      llr_start <= random_next() % 2 == 0;
      llr_data <= 10'(random_next());
    end else begin
      if (active_pair == 0) model_start(active_case);
      llr_valid <= 1'b1;
      llr_start <= active_pair == 0;
      llr_data <= {case_llr[active_case][2*active_pair+1], case_llr[active_case][2*active_pair]};
      active_pair++;
      model_loaded_pairs++;
      if (model_loaded_pairs == PAIRS && model_loading >= 0) begin
        frame_t frame = frames.pop_back();
        frame.last_pair = 32'(cycle);
        frames.push_back(frame);
        engine_loaded[model_loading] = cycle;
      end
    end

    if (job_active && active_pair >= active_count) begin
      job_active = 1'b0;
      jobs_done++;
    end
  endfunction

  // OUTPUT READY
  int     ready_mode = 1;         // 0 held low, 1 held high, 2 random, 3 bursts
  int     ready_percent = 50;
  int     stall_permille = 0;     // chance per cycle of a long stall in random mode
  int     stall_left = 0;
  longint burst_origin = 0;       // first edge of a burst in burst mode
  int     burst_period = PAIRS;   // one burst per codeword interval

  function automatic void ready_step();
    case (ready_mode)
      0: out_ready <= 1'b0;
      1: out_ready <= 1'b1;
      3: out_ready <= cycle + 1 >= burst_origin && (cycle + 1 - burst_origin) % burst_period < FRAME_WORDS;
      default: begin
        if (stall_left > 0) stall_left--;
        else if (random_below(1000) < stall_permille) stall_left = 50 + random_below(600);
        out_ready <= stall_left == 0 && random_below(100) < ready_percent;
      end
    endcase
  endfunction

  // OUTPUT BURSTS
  // In burst mode a burst that begins with the head frame already offered and none of its
  // words taken must move that whole frame, one word a cycle.
  logic   ready_before = 1'b0;
  logic   burst_judged = 1'b0;
  longint burst_from = 0;
  int     burst_words = 0;
  int     bursts_judged = 0;
  frame_t burst_frame;
  string  burst_activity;

  function automatic string engine_activity(int engine);
    if (engine_held[engine] < 2) return "idle";
    if (engine_loaded[engine] < 0) return "loading its next codeword";
    if (cycle < engine_loaded[engine] + longint'(engine_iterations[engine]) * ITERATION_CYCLES)
      return "decoding its next codeword";
    return "waiting with its next codeword decoded";
  endfunction

  function automatic void burst_step();
    if (out_ready && !ready_before) begin
      burst_from = cycle;
      burst_words = 0;
      burst_judged = ready_mode == 3 && core_powered_up && !expect_abort && frames.size() > 0 && word_index == 0 &&
                     first_offered;
      if (burst_judged) begin
        burst_frame = frames[0];
        burst_activity = engine_activity(int'(burst_frame.engine));
      end
    end
    if (out_ready && out_valid) burst_words++;
    if (!out_ready && ready_before && burst_judged) begin
      burst_judged = 1'b0;
      bursts_judged++;
      $display("burst from cycle %0d moved %0d words of frame sequence %0d, engine %0d %s", burst_from, burst_words,
               burst_frame.sequence_number, burst_frame.engine, burst_activity);
      if (burst_words != FRAME_WORDS)
        fail($sformatf("burst of %0d cycles from cycle %0d moved %0d words of frame sequence %0d (engine %0d %s)",
                       FRAME_WORDS, burst_from, burst_words, burst_frame.sequence_number, burst_frame.engine,
                       burst_activity));
    end
    ready_before = out_ready;
  endfunction

  // CORE CLOCK PROCESS
  // Output checks come first, so that a status word taken at an edge frees its engine
  // before a start is driven for the next edge.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      edges_high = edges_high + 1;
      edges_low = 0;
    end else begin
      edges_high = 0;
      edges_low = edges_low + 1;
    end

    // Valid and ready rules, relaxed only across a core reset
    if (held && rst_n && edges_high > 1) begin
      if (!out_valid) fail("out_valid fell before its word was taken");
      else if (out_data != held_data || out_last != held_last)
        fail($sformatf("word changed while waiting: %h last %b became %h last %b", held_data, held_last,
                       out_data, out_last));
    end
    if (edges_low > 8 && out_valid) fail("out_valid is 1 during core reset");
    if (edges_high >= 1 && edges_high <= 4 && out_valid) fail("out_valid is 1 before the core left reset");
    if (edges_high == 12 && expect_abort && !abort_seen) fail("no abort word offered after core reset");
    if (out_valid && expect_abort) abort_seen = 1'b1;
    if (rst_n && llr_valid && llr_start) last_start_edge = edges_high;
    burst_step();

    if (core_powered_up && !expect_abort && frames.size() > 0 && word_index == 0 && !first_offered) check_first_word();
    if (out_valid && out_ready && core_powered_up) take_word(out_data, out_last);
    held = out_valid && !out_ready;
    held_data = out_data;
    held_last = out_last;

    detector_step();
    ready_step();
  end

  // REGISTER JOBS
  logic        reg_job_write [$];
  logic [15:0] reg_job_address [$];
  logic [31:0] reg_job_data [$];
  logic        reg_job_check [$];
  logic [31:0] reg_job_expected [$];
  string       reg_job_what [$];
  int          reg_job_timeout [$];
  int          reg_posted = 0;
  int          reg_done = 0;

  function automatic void reg_post(logic write, logic [15:0] address, logic [31:0] data, logic check = 1'b0,
                                   logic [31:0] expected = '0, string what = "", int timeout = 40);
    reg_job_write.push_back(write);
    reg_job_address.push_back(address);
    reg_job_data.push_back(data);
    reg_job_check.push_back(check);
    reg_job_expected.push_back(expected);
    reg_job_what.push_back(what);
    reg_job_timeout.push_back(timeout);
    reg_posted++;
  endfunction

  task automatic reg_wait();
    wait (reg_done == reg_posted);
  endtask

  task automatic reg_write_check(logic [15:0] address, logic [31:0] data);
    reg_post(1'b1, address, data);
    reg_wait();
  endtask

  task automatic reg_read_check(logic [15:0] address, logic [31:0] expected, string what);
    reg_post(1'b0, address, '0, 1'b1, expected, what);
    reg_wait();
  endtask

  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    if (address[15:2] == ADDR_ITER_LIMIT[15:2])
      expected_iter_limit = data == 0 ? 4'd1 : (data > 15 ? 4'd15 : data[3:0]);
    if (address[15:2] == ADDR_CORR_TABLE[15:2]) expected_corr_table = data[23:0];
  endfunction

  // Four-phase requester, one access at a time from the job queue. It drives and samples on
  // the falling edge of reg_clk, because a process resumed at a rising edge can race the design.
  initial begin
    logic        write;
    logic [15:0] address;
    logic [31:0] data, expected, value;
    logic        check;
    string       what;
    int          timeout, waited;

    forever begin
      wait (reg_job_write.size() > 0);
      write = reg_job_write.pop_front();
      address = reg_job_address.pop_front();
      data = reg_job_data.pop_front();
      check = reg_job_check.pop_front();
      expected = reg_job_expected.pop_front();
      what = reg_job_what.pop_front();
      timeout = reg_job_timeout.pop_front();

      @(negedge reg_clk);
      while (reg_ack) @(negedge reg_clk);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (!reg_ack && waited < timeout);

      if (!reg_ack) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of %h", timeout, write ? "write" : "read",
                       address));
        reg_req = 1'b0;
      end else begin
        value = reg_rdata;
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack && waited < timeout) begin
          @(negedge reg_clk);
          waited++;
          if (reg_ack && !write && reg_rdata != value)
            fail($sformatf("reg_rdata changed from %h to %h while reg_ack was 1", value, reg_rdata));
        end
        if (reg_ack) fail("reg_ack stayed 1 after reg_req fell");
        if (write) note_write(address, data);
        if (check && !write && value != expected)
          fail($sformatf("%s at %h reads %h, expected %h", what, address, value, expected));
      end
      reg_done++;
    end
  end

  // REGISTER PORT CHECKS
  // The checks read reg_ack before this edge updates it, so they judge the value set at
  // the previous edge. Edge 1 of the register-side reset is the first edge that samples
  // reg_rst_n low. The core reset's edges count from the fall of rst_n instead, because a
  // pulse shorter than a reg_clk cycle still reaches the port through the synchronizer.
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;
  int   reg_edges_high = 0;
  int   reg_edges_low = 0;
  int   core_reset_reg_edges = 0;  // reg_clk edges since rst_n fell
  int   core_high_reg_edges = 0;   // of those, edges that sample rst_n high

  // Access latency
  // With S the edge that first samples reg_req at 1 and T the edge at which the port took
  // the access before (five edges before its reg_ack rose), reg_ack must rise exactly at
  // edge max(S, T + 10) + 5 at the rated clocks. A reset is taken to act from the fall of
  // its pin up to the fourth edge that samples the pin high. An access is not timed if a
  // reset acts at any edge from its S to its acknowledge, or from the previous access's S
  // to that one's acknowledge, because T then no longer gives the edge at which the port
  // can take the request. A reset that lies wholly between two accesses leaves the rule in
  // force.
  localparam real RATED_PERIOD_NS = 0.943;

  int    reg_edge = 0;
  int    port_high_reg_edges = 0;    // edges that sample reg_rst_n high since it fell
  logic  access_open = 1'b0;         // request up and not yet acknowledged
  logic  access_timed = 1'b0;
  logic  access_disturbed = 1'b1;    // a reset acted during the latest access
  int    access_first = 0;           // S of the latest access
  int    access_due = 0;
  int    access_take = 0;               // T of the next access
  string access_name = "";
  int    accesses_timed = 0;

  always @(negedge rst_n) begin
    core_reset_reg_edges = 0;
    core_high_reg_edges = 0;
  end

  always @(negedge reg_rst_n) port_high_reg_edges = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_edges_high = reg_edges_high + 1;
      reg_edges_low = 0;
    end else begin
      reg_edges_high = 0;
      reg_edges_low = reg_edges_low + 1;
    end
    core_reset_reg_edges = core_reset_reg_edges + 1;
    if (rst_n) core_high_reg_edges = core_high_reg_edges + 1;

    // The requester answers within half a cycle, so reg_req is judged as sampled one edge earlier.
    // An edge that samples reg_req at 0 leaves reg_ack at 0, whether it was 1 before or not.
    if (reg_ack && !reg_ack_before && !reg_req_before && reg_powered_up) fail("reg_ack rose with no request");
    if (reg_ack && reg_ack_before && !reg_req_before && reg_powered_up)
      fail("reg_ack still 1 after an edge that sampled reg_req at 0");
    if (!reg_ack && reg_ack_before && reg_req_before && reg_rst_n) fail("reg_ack fell while reg_req was still 1");

    // Register-side reset: 0 from edge 3 until the fourth edge that samples reg_rst_n high
    if (reg_ack && reg_powered_up && (reg_edges_low > 3 || (reg_edges_high >= 1 && reg_edges_high <= 4)))
      fail("reg_ack is 1 during or just after the register-side reset");

    // Core reset: an acknowledge already up holds until reg_req falls. A new one may still
    // rise at edge 1 or 2, but not from edge 3 up to the fourth edge that samples rst_n high.
    if (reg_ack && !reg_ack_before && reg_powered_up && core_reset_reg_edges > 3 && core_high_reg_edges <= 4)
      fail("reg_ack rose during core reset");

    // Access latency, with reg_ack as set at the edge before
    reg_edge = reg_edge + 1;
    if (reg_rst_n) port_high_reg_edges = port_high_reg_edges + 1;
    if (access_open && reg_ack) begin
      access_open = 1'b0;
      if (access_timed && !access_disturbed) accesses_timed++;
      access_take = reg_edge - 6;
      if (access_timed && !access_disturbed && reg_edge - 1 != access_due)
        fail($sformatf("%s acknowledged %0d edges after the edge that first sampled reg_req, not %0d", access_name,
                       reg_edge - 1 - access_first, access_due - access_first));
    end

    // A request that falls unanswered was cut by a reset
    if (access_open && !reg_req) begin
      access_open = 1'b0;
      access_disturbed = 1'b1;
    end
    if (reg_req && !reg_req_before) begin
      access_first = reg_edge;
      access_due = (reg_edge > access_take + 10 ? reg_edge : access_take + 10) + 5;
      access_timed = !access_disturbed && period_ns > 0.99 * RATED_PERIOD_NS && period_ns < 1.01 * RATED_PERIOD_NS;
      access_disturbed = 1'b0;
      access_open = 1'b1;
      access_name = reg_write ? "write" : "read";
      access_name = $sformatf("%s of %h, previous request taken %0d edges earlier,", access_name, reg_addr,
                              access_first - access_take);
    end
    if (access_open && (port_high_reg_edges <= 4 || core_high_reg_edges <= 4)) access_disturbed = 1'b1;
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
  end

  task automatic check_counters(logic [31:0] engine_state = ENGINES_IDLE);
    reg_post(1'b0, ADDR_ID, '0, 1'b1, ID_VALUE, "ID");
    reg_post(1'b0, ADDR_ITER_LIMIT, '0, 1'b1, {28'd0, expected_iter_limit}, "ITER_LIMIT");
    reg_post(1'b0, ADDR_CORR_TABLE, '0, 1'b1, {8'd0, expected_corr_table}, "CORR_TABLE");
    reg_post(1'b0, ADDR_ENGINE_STATE, '0, 1'b1, engine_state, "ENGINE_STATE");
    reg_post(1'b0, ADDR_STARTED, '0, 1'b1, expected_started, "STARTED");
    reg_post(1'b0, ADDR_DROPPED, '0, 1'b1, expected_dropped, "DROPPED");
    reg_post(1'b0, ADDR_TRUNCATED, '0, 1'b1, expected_truncated, "TRUNCATED");
    reg_post(1'b0, ADDR_DELIVERED, '0, 1'b1, expected_delivered, "DELIVERED");
    reg_post(1'b0, ADDR_CRC_FAILED, '0, 1'b1, expected_crc_failed, "CRC_FAILED");
    reg_post(1'b0, ADDR_NOT_CONVERGED, '0, 1'b1, expected_not_converged, "NOT_CONVERGED");
    reg_post(1'b0, ADDR_ITERATIONS, '0, 1'b1, expected_iterations, "ITERATIONS");
    reg_wait();
  endtask

  // RESETS
  task automatic core_reset_assert(real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
  endtask

  // Released on a falling edge, so that edge 1 is the next rising edge.
  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    expect_abort = 1'b1;
    abort_seen = 1'b0;
    word_index = 0;
    frame_errors = 0;
    crc = '1;
  endtask

  task automatic wait_frames(longint limit_cycles);
    longint deadline = cycle + limit_cycles;
    wait (frames.size() == 0 || cycle >= deadline);
    if (frames.size() > 0) fail($sformatf("%0d frames still outstanding", frames.size()));
  endtask

  task automatic finish_run();
    detector_wait();
    idle_valid = 1'b0;
    ready_mode = 1;
    wait_frames(80000);
    repeat (300) @(posedge clk);
    if (out_valid) fail("out_valid is 1 with every frame delivered");
    if (expect_abort) fail("abort word never delivered");
    if (delivered_frames > 0 && first_word_exact == 0) fail("bench: no first word was judged on the exact time");
    check_counters();
    if (accesses_timed == 0) fail("bench: no register access was timed");
    $display("run of %0d cycles, %0d first words judged on the exact time, %0d register accesses timed", cycle,
             first_word_exact, accesses_timed);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // WORKLOAD
  // Hard codewords back to back every 4,800 cycles at the full limit. Nine of them are the
  // fewest that make an engine take a second codeword at that rate. The interval figure is
  // the largest gap between consecutive status-word transfers of these codewords, counted
  // from the first one. While the last of them decode, one more is cut short with every
  // other engine busy, and the codeword that cuts it must take over its engine and place.
  task automatic run_workload();
    int cut;
    measured_codewords = 9;
    void'($value$plusargs("codewords=%d", measured_codewords));
    watchdog_cycles = longint'(measured_codewords + ENGINES + 2) * PAIRS + 50000;
    post_fill(20);
    for (int n = 0; n < measured_codewords; n++) post_codeword(hard_case(n + n / ENGINES));

    cut = 1000 + random_below(2500);
    post_codeword(hard_case(measured_codewords), cut);
    post_codeword(find_case("easy_0"));
    wait (codewords_started == measured_codewords + 2);
    if (expected_truncated != 1 || engines_busy() != '1)
      fail("bench: the truncating start did not find every engine busy");

    // Oversized correction table
    // The engines free up in turn behind the hard codewords, so eight short codewords under
    // the table go to eight different engines. Each stops early at the full limit and needs
    // one or two iterations more than under the default table.
    reg_write_check(ADDR_CORR_TABLE, {8'd0, LARGE_TABLE});
    for (int n = 0; n < ENGINES; n++) post_codeword(find_case($sformatf("large_%0d", n)));

    wait (measured_delivered == measured_codewords || cycle >= watchdog_cycles - 1000);
    $display("FIGURE codeword_interval_cycles %0d", largest_interval);
    $display("FIGURE lost_codewords %0d", measured_codewords - measured_delivered);
    $display("FIGURE steady_from_ns %0d", longint'(steady_from));
    $display("FIGURE steady_to_ns %0d", longint'(steady_to));
    if (largest_interval > longint'(PAIRS)) fail($sformatf("codeword interval of %0d cycles", largest_interval));
    if (measured_delivered != measured_codewords) fail("codewords lost in the sustained workload");

    detector_wait();
    wait_frames(30000);
    if (early_stop_engines != '1)
      fail($sformatf("bench: engines %b never delivered a codeword that stopped early", ~early_stop_engines));
    if (large_table_engines != '1)
      fail($sformatf("bench: engines %b never decoded under the oversized table", ~large_table_engines));
  endtask

  // REGISTERS AND SAVE AREA
  // Out_ready stays low, so every engine keeps its result. The first engine has saved its
  // frame by the ninth start and takes that codeword too. The configuration registers
  // change in the middle of the first loads, and each new value must apply from the next
  // start on.
  task automatic run_registers();
    logic [15:0] unmapped [5] = '{16'h002C, 16'h0030, 16'h0100, 16'h8000, 16'hFFFC};
    watchdog_cycles = 75000;
    wait (!expect_abort);
    ready_mode = 0;

    // Reset values and address decoding
    check_counters();
    reg_read_check(16'h0003, ID_VALUE, "ID with address bits 1:0 set");
    reg_read_check(16'h0006, 32'd15, "ITER_LIMIT with address bits 1:0 set");
    foreach (unmapped[i]) reg_read_check(unmapped[i], '0, "unmapped address");

    // Writes to read-only and unmapped addresses
    reg_write_check(ADDR_ID, 32'h0);
    reg_write_check(ADDR_ENGINE_STATE, 32'h0);
    for (int address = int'(ADDR_STARTED); address <= int'(ADDR_ITERATIONS); address += 4)
      reg_write_check(16'(address), 32'hFFFF_FFFF);
    foreach (unmapped[i]) reg_write_check(unmapped[i], 32'h0000_0001);
    check_counters();
    foreach (unmapped[i]) reg_read_check(unmapped[i], '0, "unmapped address after a write");

    // Iteration limit clamp
    reg_write_check(ADDR_ITER_LIMIT, 32'd0);
    reg_read_check(ADDR_ITER_LIMIT, 32'd1, "ITER_LIMIT written 0");
    reg_write_check(ADDR_ITER_LIMIT, 32'd31);
    reg_read_check(ADDR_ITER_LIMIT, 32'd15, "ITER_LIMIT written 31");
    reg_write_check(ADDR_ITER_LIMIT, 32'd7);
    reg_read_check(ADDR_ITER_LIMIT, 32'd7, "ITER_LIMIT written 7");
    reg_write_check(ADDR_ITER_LIMIT, 32'd16);
    reg_read_check(ADDR_ITER_LIMIT, 32'd15, "ITER_LIMIT written 16");
    reg_write_check(ADDR_ITER_LIMIT, 32'h8000_0002);
    reg_read_check(ADDR_ITER_LIMIT, 32'd15, "ITER_LIMIT written 0x80000002");
    reg_write_check(16'h0007, 32'd9);
    reg_read_check(ADDR_ITER_LIMIT, 32'd9, "ITER_LIMIT written 9 at 0x0007");
    reg_write_check(ADDR_ITER_LIMIT, 32'd1);
    reg_read_check(ADDR_ITER_LIMIT, 32'd1, "ITER_LIMIT written 1");
    reg_write_check(ADDR_ITER_LIMIT, 32'd15);

    // Correction table width
    reg_write_check(ADDR_CORR_TABLE, 32'hFFFF_FFFF);
    reg_read_check(ADDR_CORR_TABLE, 32'h00FF_FFFF, "CORR_TABLE written all ones");
    reg_write_check(ADDR_CORR_TABLE, 32'hA5C3_3C5A);
    reg_read_check(ADDR_CORR_TABLE, 32'h00C3_3C5A, "CORR_TABLE written a5c33c5a");
    reg_write_check(16'h000A, 32'hFF25_26E5);
    reg_read_check(ADDR_CORR_TABLE, 32'h0025_26E5, "CORR_TABLE written 2526e5 at 0x000A");

    // Configuration changes during the loads
    // The oversized table goes with the second codeword, so that its long decode, which
    // never converges, runs on engine 1.
    reg_write_check(ADDR_CORR_TABLE, 32'h0000_0000);
    post_codeword(find_case("table_0"));
    post_codeword(find_case("table_1"));
    post_codeword(find_case("limit_hard_1"));
    post_codeword(find_case("limit_easy_1"));
    post_codeword(find_case("easy_0"));
    post_codeword(find_case("easy_1"));
    post_codeword(find_case("crcfail_0"));
    post_codeword(find_case("easy_2"));
    post_codeword(find_case("table_0_default"));

    wait (codewords_started == 1 && model_loaded_pairs >= 1000);
    reg_write_check(ADDR_CORR_TABLE, {8'd0, LARGE_TABLE});
    wait (codewords_started == 2 && model_loaded_pairs >= 2500);
    reg_write_check(ADDR_CORR_TABLE, {8'd0, CORR_TABLE_RESET});
    reg_write_check(ADDR_ITER_LIMIT, 32'd1);
    wait (codewords_started == 3 && model_loaded_pairs >= 1500);
    reg_read_check(ADDR_STARTED, 32'd3, "STARTED during the third load");
    reg_read_check(ADDR_ENGINE_STATE, 32'h0000_07F8, "ENGINE_STATE with three engines holding");
    reg_write_check(ADDR_ITER_LIMIT, 32'd0);
    wait (codewords_started == 4 && model_loaded_pairs >= 4000);
    reg_write_check(ADDR_ITER_LIMIT, 32'd31);

    // The ninth start goes to engine 0 beside its saved frame
    wait (codewords_started == ENGINES + 1 && model_loaded_pairs >= 500);
    reg_read_check(ADDR_ENGINE_STATE, model_engine_state(), "ENGINE_STATE with every engine holding");
    reg_read_check(ADDR_STARTED, 32'd9, "STARTED after the ninth start");
    reg_read_check(ADDR_DROPPED, 32'd0, "DROPPED after the ninth start");
    reg_write_check(ADDR_ITER_LIMIT, 32'd1);
    if (expected_dropped != 0 || frames[$].engine != 3'd0)
      fail("bench: the ninth start was not predicted on engine 0");
    detector_wait();
    if (delivered_frames != 0) fail("frames delivered while out_ready was held low");

    // Drain, then a start that takes engine 1 with sequence number 9
    ready_mode = 2;
    ready_percent = 70;
    wait_frames(20000);
    ready_mode = 1;
    post_codeword(find_case("limit_easy_1"));
  endtask

  // BACK-PRESSURE AND REGISTER-SIDE RESET
  // Early-stop and CRC-failure codewords under random out_ready, with llr_valid gaps and
  // LLRs past the end of each codeword. The register-side reset comes during the second load.
  task automatic run_backpressure();
    watchdog_cycles = 45000;
    ready_mode = 2;
    ready_percent = 35;
    stall_permille = 4;
    gap_percent = 5;
    reg_write_check(ADDR_ITER_LIMIT, 32'd14);
    post_codeword(find_case("table_0_default"));
    post_fill(random_below(30), 1'b1);
    post_fill(random_below(10));
    post_codeword(find_case("crcfail_0"));
    post_fill(random_below(30), 1'b1);
    post_codeword(find_case("easy_1"));
    post_fill(random_below(30), 1'b1);
    wait (codewords_started == 2 && model_loaded_pairs >= 1000);

    // Cut a read short, then raise a write that the port must ignore. The port may still take
    // a request sampled at the first two edges of the reset, so the write waits for the third.
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_STARTED;
    reg_req = 1'b1;
    @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDR_ITER_LIMIT;
    reg_wdata = 32'd2;
    reg_req = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // The port takes requests again from the fourth rising edge
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_ITER_LIMIT;
    reg_req = 1'b1;
    for (int i = 0; i < 40 && !reg_ack; i++) @(negedge reg_clk);
    if (!reg_ack) fail("no reg_ack for the first access after a register-side reset");
    else if (reg_rdata != 32'd14) fail($sformatf("ITER_LIMIT after a register-side reset reads %h", reg_rdata));
    reg_req = 1'b0;
    while (reg_ack) @(negedge reg_clk);

    reg_read_check(ADDR_ID, ID_VALUE, "ID after a register-side reset");
    reg_read_check(ADDR_STARTED, 32'd2, "STARTED after a register-side reset");
    detector_wait();
    wait_frames(30000);
  endtask

  // CORE RESET
  task automatic run_core_reset();
    watchdog_cycles = 40000;
    ready_mode = 2;
    ready_percent = 60;

    // A read cut by a reset is served again after it and returns the reset value. The reset
    // comes about when the core performs the access, well before reg_ack can rise.
    reg_write_check(ADDR_ITER_LIMIT, 32'd5);
    reg_post(1'b0, ADDR_ITER_LIMIT, '0, 1'b1, 32'd15, "ITER_LIMIT read across a core reset", 400);
    wait (reg_req);
    repeat (5) @(posedge clk);
    core_reset_assert(0.55);
    repeat (12) @(posedge clk);
    core_reset_release();
    reg_wait();

    // An access raised in the first reg_clk cycle after a reset
    core_reset_assert(0.4);
    repeat (3) @(posedge clk);
    core_reset_release();
    reg_write_check(ADDR_ITER_LIMIT, 32'd1);
    reg_read_check(ADDR_ITER_LIMIT, 32'd1, "ITER_LIMIT written just after a core reset");

    // In mid-traffic and mid-output, with a write pending across the reset. The first frame
    // is held part way out until the second codeword decodes and the third loads. Valid
    // pairs ahead of the first start are ignored.
    post_fill(30, 1'b1);
    post_codeword(find_case("limit_easy_1"));
    post_codeword(find_case("limit_hard_1"));
    post_codeword(find_case("limit_easy_1"));
    wait (delivered_frames == 0 && frames.size() > 0 && word_index >= 40);
    ready_mode = 0;
    wait (codewords_started == 3 && model_loaded_pairs >= 300);
    reg_post(1'b1, ADDR_ITER_LIMIT, 32'd14, 1'b0, '0, "", 400);
    wait (reg_req);
    repeat (5) @(posedge clk);
    core_reset_assert(0.21);
    detector_flush();
    idle_valid = 1'b1;
    idle_start = 1'b1;
    repeat (25) @(posedge clk);

    // Starts up to edge 7 are ignored, the one sampled at edge 8 is taken
    core_reset_release();
    ready_mode = 2;
    post_fill(6, 1'b1, 1'b1);
    post_codeword(find_case("easy_3"));
    idle_start = 1'b0;
    idle_valid = 1'b0;
    detector_wait();
    if (last_start_edge != 8) fail($sformatf("bench: start sampled at edge %0d, not 8", last_start_edge));
    reg_wait();
    if (expected_iter_limit != 4'd14) fail("bench: write across the core reset not noted");
    check_counters(32'h0000_01FE);
    wait_frames(20000);
  endtask

  // OUTPUT STALL
  // Hard codewords back to back every 4,800 cycles at the full limit. Out_ready falls when
  // the first codeword can first have finished decoding and stays low for +stall= cycles.
  // The ninth start comes 600 cycles later, with every other engine decoding, and must take
  // the first engine while its frame waits in the save area. A stall of more than 5,000
  // cycles runs on through the first start that needs the first engine again after the
  // stall. The codewords after the ninth then run one iteration to keep the run short,
  // except the twelfth, which engine 3 takes. It runs the full limit, so that the engine sends
  // its first frame while it decodes, and the read-back restarts in each layer gap with
  // a full set of credits.
  longint stall_from = -1;
  longint stall_to = -1;
  longint stall_offered = -1;

  initial begin
    wait (stall_from >= 0);
    wait (cycle >= stall_from);
    ready_mode = 0;
    while (cycle < stall_to) begin
      @(posedge clk);
      if (stall_offered < 0 && out_valid && !expect_abort) stall_offered = cycle;
    end
    ready_mode = 1;
    $display("stall of %0d cycles from cycle %0d, first frame offered at cycle %0d", stall_to - stall_from, stall_from,
             stall_offered);
    if (stall_offered < 0) fail("bench: no frame was offered during the stall");
  end

  task automatic run_output_stall();
    int stall = 1000;
    int starts;

    void'($value$plusargs("stall=%d", stall));
    starts = stall > 5000 ? 2 * ENGINES + 1 : ENGINES + 1;
    watchdog_cycles = longint'(ENGINES + 2) * PAIRS + 15 * ITERATION_CYCLES + 3000;
    if (stall > 5000) watchdog_cycles += longint'(ENGINES) * PAIRS;
    check_consecutive = 1'b1;
    post_fill(20);
    for (int n = 0; n <= ENGINES; n++) post_codeword(hard_case(n));
    for (int n = ENGINES + 1; n < starts; n++)
      post_codeword(n == ENGINES + 3 ? hard_case(n) : find_case("limit_hard_1"));

    wait (codewords_started == 2);
    stall_to = engine_loaded[0] + 15 * ITERATION_CYCLES + longint'(stall);
    stall_from = engine_loaded[0] + 15 * ITERATION_CYCLES;

    wait (codewords_started == ENGINES + 1 && model_loaded_pairs >= 50);
    reg_read_check(ADDR_DROPPED, 32'd0, "DROPPED after the start during the stall");

    // A dropped codeword leaves the expected frames out of step, so the run ends here.
    if (failures > 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
      $finish;
    end
    if (stall > 5000) begin
      reg_write_check(ADDR_ITER_LIMIT, 32'd1);
      wait (codewords_started == ENGINES + 3 && model_loaded_pairs >= 50);
      reg_write_check(ADDR_ITER_LIMIT, 32'd15);
      wait (codewords_started == ENGINES + 4 && model_loaded_pairs >= 50);
      if (frames[$].engine != 3'd3) fail("bench: the full-limit start was not predicted on engine 3");
      reg_write_check(ADDR_ITER_LIMIT, 32'd1);
      wait (codewords_started == starts && model_loaded_pairs >= 50);
      reg_read_check(ADDR_DROPPED, 32'd0, "DROPPED after the first start that needs engine 0 again");
      if (frames[$].engine != 3'd0) fail("bench: the last start was not predicted on engine 0");
    end
    detector_wait();
    wait (cycle > stall_to);
    wait_frames(60000);
    if (delivered_sequence.size() != starts)
      fail($sformatf("%0d frames delivered for %0d starts", delivered_sequence.size(), starts));
  endtask

  // SEQUENCE NUMBERS
  function automatic void show_sequence();
    string text = "";
    foreach (delivered_sequence[i]) text = {text, $sformatf(" %0d", delivered_sequence[i])};
    $display("delivered sequence numbers:%s", text);
  endfunction

  // One-iteration codewords with out_ready low. The third is cut short by the fourth. Every
  // engine then holds a saved frame and a decoded or decoding codeword after sixteen more
  // loads, so the next start is dropped. Out_ready rises, and one more start is taken. The
  // delivered sequence numbers must count every start, with gaps at the two lost ones.
  task automatic run_sequence();
    logic [15:0] expected [$];
    int          cut_start = 2;
    int          drop_start = 2 * ENGINES + 1;

    watchdog_cycles = longint'(2 * ENGINES + 3) * PAIRS + 15000;
    wait (!expect_abort);
    ready_mode = 0;
    reg_write_check(ADDR_ITER_LIMIT, 32'd1);
    for (int n = 0; n <= drop_start + 1; n++)
      post_codeword(find_case(n % 2 == 0 ? "limit_easy_1" : "limit_hard_1"), n == cut_start ? 1000 : PAIRS);

    wait (codewords_started == cut_start + 2 && model_loaded_pairs >= 20);
    reg_read_check(ADDR_TRUNCATED, 32'd1, "TRUNCATED after the early start");
    reg_read_check(ADDR_DROPPED, 32'd0, "DROPPED after the early start");

    wait (codewords_started == drop_start + 1 && model_loaded_pairs >= 20);
    if (expected_dropped != 1) fail("bench: the overrun start was not predicted as dropped");
    reg_read_check(ADDR_STARTED, 32'(drop_start + 1), "STARTED after the overrun");
    reg_read_check(ADDR_DROPPED, 32'd1, "DROPPED after the overrun");
    reg_read_check(ADDR_TRUNCATED, 32'd1, "TRUNCATED after the overrun");
    reg_read_check(ADDR_ENGINE_STATE, model_engine_state(), "ENGINE_STATE with every engine holding two codewords");
    if (delivered_frames != 0) fail("frames delivered while out_ready was held low");
    ready_mode = 1;

    detector_wait();
    wait_frames(20000);
    for (int n = 0; n <= drop_start + 1; n++)
      if (n != cut_start && n != drop_start) expected.push_back(16'(n));
    show_sequence();
    if (delivered_sequence != expected) fail("delivered sequence numbers do not count every start");
  endtask

  // REGISTER PORT ACROSS RESETS
  // The requester is driven here directly, with the job queue idle. A short core reset
  // first comes before the acknowledge, and the write is carried out after it. It then
  // comes while reg_req is held after an acknowledged write, with the hold swept over
  // several cycles. That write must not be repeated, reg_ack must stay 1 until reg_req
  // falls, and the read raised at once after it must return data that the core read.
  // A read's reg_rdata must then hold through a reset in the same window. Last, a
  // register-side reset comes while a read or write of ITER_LIMIT waits for reg_ack.
  task automatic core_pulse(real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    model_reset();
    expect_abort = 1'b1;
    abort_seen = 1'b0;
    word_index = 0;
    frame_errors = 0;
    crc = '1;
  endtask

  task automatic request_raise(logic write, logic [15:0] address, logic [31:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic request_ack(output int waited);
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 40);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within 40 reg_clk cycles for an access to %h", reg_addr));
      waited = -1;
    end
  endtask

  // reg_ack must fall at the first rising edge that samples reg_req at 0.
  task automatic request_end();
    reg_req = 1'b0;
    @(negedge reg_clk);
    if (reg_ack) fail("reg_ack still 1 a cycle after reg_req fell");
    for (int waited = 0; reg_ack && waited < 40; waited++) @(negedge reg_clk);
  endtask

  // Edge 0 is the first rising edge that samples the request, and reg_ack would rise at
  // edge 5 without a reset. The register-side reset falls 0.6 ns after edge fall, and
  // reg_req falls with it or late edges after it. From the first edge that samples
  // reg_req at 0, reg_ack must stay 0, also at the first two edges of the reset, where
  // the port can still complete the access. The access may or may not have been
  // performed and is repeated once the port takes requests again. The next request is
  // first sampled at the fifth edge that samples reg_rst_n high, the first edge that can
  // take it, so that the access after it is timed again.
  task automatic register_side_trial(logic write, int fall, int late);
    logic [31:0] previous = {28'd0, expected_iter_limit};
    logic [31:0] value = write ? 32'(2 + fall + 3 * late) : previous;
    logic        sampled;
    logic        acknowledged = 1'b0;
    int          waited;
    string       label;
    string       outcome;

    label = $sformatf("ITER_LIMIT, reg_rst_n falling after edge %0d, reg_req at 0 from edge %0d", fall,
                      fall + late + 1);
    if (write) label = {"write of ", label};
    else label = {"read of ", label};

    // The port takes a request only once the acknowledge of the one before has passed back
    // through its synchronizer. The request waits four cycles, so that edge 0 takes it.
    repeat (4) @(negedge reg_clk);
    request_raise(write, ADDR_ITER_LIMIT, value);

    // Reset entry and release, up to the fourth edge that samples reg_rst_n high
    for (int rising = 0; rising <= fall + 4 || reg_edges_high < 4; rising++) begin
      @(posedge reg_clk);
      sampled = reg_req;
      #0.6;
      if (reg_ack && !sampled)
        fail($sformatf("%s: reg_ack is 1 after edge %0d, which sampled reg_req at 0", label, rising));
      if (reg_ack && sampled) acknowledged = 1'b1;
      if (reg_ack && !write && reg_rdata != previous)
        fail($sformatf("%s: reg_rdata is %h with reg_ack at edge %0d", label, reg_rdata, rising));
      if (rising == fall) reg_rst_n = 1'b0;
      if (rising == fall + late) reg_req = 1'b0;
      if (rising == fall + 4) reg_rst_n = 1'b1;
    end
    @(negedge reg_clk);
    outcome = acknowledged ? "acknowledged before the reset" : "no acknowledge";

    // Interrupted write read back
    if (write) begin
      request_raise(1'b0, ADDR_ITER_LIMIT, '0);
      request_ack(waited);
      if (waited >= 0 && reg_rdata != value && (acknowledged || reg_rdata != previous))
        fail($sformatf("%s: ITER_LIMIT reads %h after the reset", label, reg_rdata));
      if (reg_rdata == value) outcome = {outcome, ", write performed"};
      else outcome = {outcome, ", write not performed"};
      request_end();
    end

    // Repeated access
    request_raise(write, ADDR_ITER_LIMIT, value);
    request_ack(waited);
    if (waited >= 0 && !write && reg_rdata != previous)
      fail($sformatf("%s: repeated read returns %h, expected %h", label, reg_rdata, previous));
    request_end();
    if (write) begin
      note_write(ADDR_ITER_LIMIT, value);
      reg_read_check(ADDR_ITER_LIMIT, value, {label, ": ITER_LIMIT after the repeated write"});
    end
    $display("register-side reset, %s: %s", label, outcome);
  endtask

  task automatic run_register_reset();
    int waited;
    logic [31:0] value;

    watchdog_cycles = 20000;
    reg_wait();

    // Reset before the acknowledge
    for (int i = 0; i < 2; i++) begin
      value = 32'(9 + i);
      @(negedge reg_clk);
      request_raise(1'b1, ADDR_ITER_LIMIT, value);
      #(0.3 + 0.9 * i);
      core_pulse(1.5);
      for (int rising = 1; rising <= 3; rising++) begin
        @(posedge reg_clk);
        #0.1;
        if (reg_ack) fail($sformatf("reg_ack is 1 at rising edge %0d after the core reset", rising));
      end
      request_ack(waited);
      request_end();
      note_write(ADDR_ITER_LIMIT, value);
      reg_read_check(ADDR_ITER_LIMIT, value, "ITER_LIMIT written across a core reset before reg_ack");
    end

    // Reset while reg_req is held after the acknowledge
    for (int hold = 1; hold <= 6; hold++) begin
      value = 32'(1 + hold);
      reg_write_check(ADDR_ITER_LIMIT, 32'd15);
      @(negedge reg_clk);
      request_raise(1'b1, ADDR_ITER_LIMIT, value);
      request_ack(waited);
      #(0.3 + 0.25 * hold);
      core_pulse(1.5);
      repeat (hold) @(negedge reg_clk);
      request_end();

      // The next request as soon as reg_ack is seen at 0
      request_raise(1'b0, ADDR_ID, '0);
      request_ack(waited);
      if (waited >= 0 && waited <= 2)
        fail($sformatf("hold %0d: read acknowledged %0d reg_clk cycles after reg_req rose", hold, waited));
      if (waited >= 0 && reg_rdata != ID_VALUE)
        fail($sformatf("hold %0d: ID read after the reset returns %h", hold, reg_rdata));
      request_end();
      reg_read_check(ADDR_ITER_LIMIT, 32'd15, $sformatf("hold %0d: ITER_LIMIT after a reset behind reg_ack", hold));
    end

    // Read data held across the reset
    for (int hold = 2; hold <= 4; hold += 2) begin
      reg_write_check(ADDR_CORR_TABLE, 32'h0012_3456);
      @(negedge reg_clk);
      request_raise(1'b0, ADDR_CORR_TABLE, '0);
      request_ack(waited);
      #(0.3 + 0.25 * hold);
      core_pulse(1.5);
      for (int i = 0; i < hold; i++) begin
        if (reg_ack && reg_rdata != 32'h0012_3456)
          fail($sformatf("hold %0d: reg_rdata is %h across the core reset", hold, reg_rdata));
        @(negedge reg_clk);
      end
      if (reg_rdata != 32'h0012_3456) fail($sformatf("hold %0d: reg_rdata is %h as reg_req falls", hold, reg_rdata));
      request_end();
      reg_read_check(ADDR_CORR_TABLE, {8'd0, CORR_TABLE_RESET}, "CORR_TABLE after a reset behind reg_ack");
    end

    // Register-side reset while a request waits
    reg_write_check(ADDR_ITER_LIMIT, 32'd4);
    for (int write = 0; write < 2; write++)
      for (int fall = 3; fall <= 5; fall++)
        for (int late = 0; late < 2; late++) register_side_trial(1'(write), fall, late);
    check_counters();
  endtask

  // OUTPUT RATE
  // Hard codewords back to back every 4,800 cycles at the full limit, with out_ready high
  // for 133 cycles of every 4,800. The bursts fall 100 cycles into the load of the start
  // eight places later, which takes the frame's own engine, so each finds a whole frame
  // offered while its engine loads the next codeword. The burst after them takes a frame
  // from an idle engine. Only the first two codewords run the full limit, to keep the run
  // short. Out_ready then stays high, and the last codeword leaves on its own through an
  // idle block, so its 133 words must leave in 133 cycles.
  localparam int RATE_FULL_LIMIT = 2;
  localparam int RATE_STARTS = RATE_FULL_LIMIT + ENGINES;

  task automatic run_output_rate();
    watchdog_cycles = longint'(RATE_STARTS + 2) * PAIRS + 10000;
    ready_mode = 0;
    for (int n = 0; n < RATE_STARTS; n++)
      post_codeword(n < RATE_FULL_LIMIT ? hard_case(n) : find_case("limit_hard_1"));
    wait (codewords_started == 1);
    burst_origin = cycle + 1 + 100;
    ready_mode = 3;
    wait (codewords_started == RATE_FULL_LIMIT && model_loaded_pairs >= 100);
    reg_write_check(ADDR_ITER_LIMIT, 32'd1);

    wait (codewords_started == RATE_STARTS && model_loaded_pairs >= 100);
    reg_read_check(ADDR_STARTED, 32'(RATE_STARTS), "STARTED after the sustained starts");
    reg_read_check(ADDR_DROPPED, 32'd0, "DROPPED after the sustained starts");
    wait (bursts_judged == RATE_FULL_LIMIT + 1);
    ready_mode = 1;

    // Last frame alone
    wait (delivered_frames == RATE_STARTS - 1);
    if (frames.size() != 1 || first_offered) fail("bench: the last frame was offered before the others had left");
    wait (delivered_frames == RATE_STARTS);
    if (frame_span != FRAME_WORDS - 1)
      fail($sformatf("frame from an idle block took %0d cycles from word 0 to the status word, not %0d", frame_span,
                     FRAME_WORDS - 1));
  endtask

  // TRUNCATION AFTER A COMPLETE CODEWORD
  // A complete codeword, a gap of g cycles with llr_valid low, a start with k valid cycles,
  // and a start that cuts it short. The complete codeword must be delivered, and the
  // cutting codeword must take the cut one's engine and place. The cutting start comes
  // g + k + 1 cycles after the last pair, while the last column of the complete codeword
  // can still be on its way to its engine. The cases cover g + k from 1 to 6, alternately
  // with g = 0 and with k = 1. Each cutting codeword is complete and opens the next case.
  task automatic run_truncate_tail();
    int gap [] = '{0, 1, 0, 3, 0, 5};
    int pairs [] = '{1, 1, 3, 1, 5, 1};
    string complete_case;

    watchdog_cycles = longint'(gap.size() + 2) * PAIRS + 10000;
    reg_write_check(ADDR_ITER_LIMIT, 32'd1);
    post_codeword(find_case("limit_easy_1"));
    foreach (gap[i]) begin
      complete_case = i % 2 == 0 ? "limit_hard_1" : "limit_easy_1";
      if (gap[i] > 0) post_fill(gap[i]);
      post_codeword(find_case("limit_easy_1"), pairs[i]);
      post_codeword(find_case(complete_case));
    end

    foreach (gap[i]) begin
      wait (codewords_started == 2 * i + 3 && model_loaded_pairs >= 4000);
      reg_read_check(ADDR_STARTED, expected_started,
                     $sformatf("STARTED with gap %0d and %0d pairs", gap[i], pairs[i]));
      reg_read_check(ADDR_TRUNCATED, expected_truncated,
                     $sformatf("TRUNCATED with gap %0d and %0d pairs", gap[i], pairs[i]));
      reg_read_check(ADDR_DROPPED, 32'd0, $sformatf("DROPPED with gap %0d and %0d pairs", gap[i], pairs[i]));
      reg_read_check(ADDR_DELIVERED, expected_delivered,
                     $sformatf("DELIVERED with gap %0d and %0d pairs", gap[i], pairs[i]));
      reg_read_check(ADDR_ENGINE_STATE, model_engine_state(),
                     $sformatf("ENGINE_STATE with gap %0d and %0d pairs", gap[i], pairs[i]));
    end
    if (expected_truncated != 32'(gap.size()) || expected_delivered != 32'(gap.size()))
      fail("bench: the cut codewords were not predicted as truncated");
  endtask

  // A failed run ends 2,000 cycles after its first failure instead of waiting out its
  // frames, to keep the mutant runs short.
  initial begin
    wait (failures > 0);
    repeat (2000) @(posedge clk);
    $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    @(posedge clk);
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL watchdog expired after %0d cycles in test '%s'", cycle, test_name);
    show_sequence();
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    if (random_state == 0) random_state = 32'h1;
    load_cases();

    // Both resets from time zero, the core reset released on a falling edge.
    // The design's own assertions wait for the first release too: in a
    // gate-level run the engines' reset and the counters behind their
    // assertions start at random, so an assertion can fire before any reset.
    $assertoff;
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_powered_up = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    core_powered_up = 1'b1;
    $asserton;
    repeat (7) @(posedge clk);

    case (test_name)
      "workload":     run_workload();
      "registers":    run_registers();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "output_stall": run_output_stall();
      "sequence":     run_sequence();
      "register_reset": run_register_reset();
      "output_rate":  run_output_rate();
      "truncate_tail": run_truncate_tail();
      default:        fail({"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
