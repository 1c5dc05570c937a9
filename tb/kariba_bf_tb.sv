`timescale 1ns/1ps

module kariba_bf_tb;

  localparam real IO_PERIOD_NS = 40.69;
  localparam real INPUT_DELAY_NS = 5.0;       // tuner beats launched after the rising edge
  localparam real SLOW_CORE_PERIOD_NS = 30.0;
  localparam real IDLE_CORE_PERIOD_NS = 1000.0; // every branch disabled, the ports overflowing
  localparam int  BACKLOG_CORE_CYCLES = 4400;  // a full buffer at one carrier per 16-cycle slot, and margin
  localparam int  CARRIERS = 1536;
  localparam int  BURST_BEATS = 4 * CARRIERS;
  localparam int  CASE_DEPTH = 65536;
  localparam int  EXPECTED_DEPTH = 32768;
  localparam int  MONITOR_DEPTH = 65536;       // decoder carriers kept over a whole run
  localparam int  FRAME_LOG_DEPTH = 1024;
  localparam int  BIST_CYCLES = 5171;          // start to done, one more allowed for the synchroniser
  localparam int  BIST_RESET_CYCLES = 2;       // added by the rst_n release synchroniser
  localparam int  BIST_IRQ_CYCLES = 2;         // done to irq
  localparam real CAPTURE_NS = 350.0;          // SPI edge 8 to the end of a core register's capture
  localparam real SLOW_SPI_HALF_PERIOD_NS = 100.0;

  // REGISTER ADDRESSES
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] TRACKING = 7'h02;
  localparam logic [6:0] LOADING = 7'h03;
  localparam logic [6:0] STATUS = 7'h04;
  localparam logic [6:0] IRQ_MASK = 7'h05;
  localparam logic [6:0] BIST_RESULT = 7'h06;
  localparam logic [6:0] SYMBOL = 7'h07;
  localparam logic [6:0] REVISION = 7'h08;

  // STATUS FIELDS
  localparam logic [15:0] STATUS_OVERFLOW = 16'h000F;
  localparam logic [15:0] STATUS_SYNC_LOSS = 16'h00F0;
  localparam logic [15:0] STATUS_DROPOUT = 16'h0F00;
  localparam logic [15:0] STATUS_BIST_DONE = 16'h1000;
  localparam logic [15:0] STATUS_BIST_FAIL = 16'h2000;
  localparam logic [15:0] STATUS_ALL = 16'h3FFF;

  // PINS
  logic       clk_core;
  logic       clk_io;
  logic       rst_n;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       test_mode;
  logic       scan_en;
  logic       bist_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [7:0] tuner_beat [4];                 // {frame, valid, data}
  logic [6:0] dec_data;
  logic       dec_valid;
  logic       dec_frame;
  logic       irq;

  kariba_bf dut (
    .clk_core     (clk_core),
    .clk_io       (clk_io),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_mode    (bist_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tuner0_data  (tuner_beat[0][5:0]),
    .tuner0_valid (tuner_beat[0][6]),
    .tuner0_frame (tuner_beat[0][7]),
    .tuner1_data  (tuner_beat[1][5:0]),
    .tuner1_valid (tuner_beat[1][6]),
    .tuner1_frame (tuner_beat[1][7]),
    .tuner2_data  (tuner_beat[2][5:0]),
    .tuner2_valid (tuner_beat[2][6]),
    .tuner2_frame (tuner_beat[2][7]),
    .tuner3_data  (tuner_beat[3][5:0]),
    .tuner3_valid (tuner_beat[3][6]),
    .tuner3_frame (tuner_beat[3][7]),
    .dec_data     (dec_data),
    .dec_valid    (dec_valid),
    .dec_frame    (dec_frame),
    .irq          (irq)
  );

  spi_host u_spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  longint io_cycle;

  decoder_monitor #(.DEPTH(MONITOR_DEPTH)) u_monitor (
    .clk_io    (clk_io),
    .dec_data  (dec_data),
    .dec_valid (dec_valid),
    .dec_frame (dec_frame),
    .cycle     (io_cycle)
  );

  // CLOCKS
  // The phases of clk_core and clk_io against each other follow the run's name,
  // so each run sees another alignment.
  real    core_period_ns;
  real    nominal_core_period_ns;
  longint core_cycle;                         // rising edges of clk_core
  logic   core_paused;                        // rising edges held back, falling edges still come

  function automatic int unsigned name_hash(input string text);
    int unsigned hash;
    hash = 2166136261;
    for (int i = 0; i < text.len(); i++) hash = (hash ^ text[i]) * 16777619;
    return hash;
  endfunction

  // +core_phase_ns overrides the offset of clk_core, to try other alignments.
  initial begin
    string name;
    real   offset_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.51;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("core_phase_ns=%f", offset_ns)) offset_ns = real'(name_hash(name) % 8000) / 1000.0;
    nominal_core_period_ns = core_period_ns;
    clk_core = 1'b0;
    #(offset_ns);
    forever begin
      #(core_period_ns / 2.0);
      if (clk_core || !core_paused) begin
        clk_core = ~clk_core;
        if (clk_core) core_cycle = core_cycle + 1;
      end
    end
  end

  // io_cycle counts rising edges of clk_io and moves with the edge itself.
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    clk_io = 1'b0;
    #(real'((name_hash(name) / 8000) % 40000) / 1000.0 + 1.0);
    forever begin
      #(IO_PERIOD_NS / 2.0);
      clk_io = ~clk_io;
      if (clk_io) io_cycle = io_cycle + 1;
    end
  end

  // ERRORS
  string test_name;
  int    errors;

  task automatic fail(input string message);
    if (errors < 40) $display("BENCH FAIL %0t [%s]: %s", $realtime, test_name, message);
    errors++;
  endtask

  // CASE DATA
  // Entries carry a sentinel bit above the data, so a short file is seen.
  logic [8:0]  case_tuner0 [CASE_DEPTH];
  logic [8:0]  case_tuner1 [CASE_DEPTH];
  logic [8:0]  case_tuner2 [CASE_DEPTH];
  logic [8:0]  case_tuner3 [CASE_DEPTH];
  logic [32:0] case_expected [EXPECTED_DEPTH];
  string       case_name;
  int          case_cycles;
  int          case_carriers;
  int          case_first_valid;               // first line with a valid beat
  int          case_register_count;
  logic [6:0]  case_register_address [16];
  logic [15:0] case_register_value [16];
  int          case_write_count;               // register writes during the replay
  int          case_write_line [16];           // tuner line sampled just before edge 32
  logic [6:0]  case_write_address [16];
  logic [15:0] case_write_value [16];
  logic [32:0] case_early [EXPECTED_DEPTH];    // each write taken one subband earlier
  logic        case_has_early;
  int          case_status_line;               // tuner line at which STATUS is read, -1 for none
  logic [15:0] case_status_value;

  // TUNER SOURCE
  typedef enum logic [1:0] {SOURCE_IDLE, SOURCE_CASE, SOURCE_RANDOM} source_t;

  source_t    source;
  int         case_position;
  longint     case_start_cycle;
  int         random_position;
  int         random_symbol;
  int         random_symbols_per_frame;
  int         random_gap;
  int         random_bursts_left;              // 0 runs without end
  int         random_bursts_done;
  logic       random_quiet;                    // data held at 0
  logic [3:0] inject_frame;
  longint     restart_cycle;                   // I/O cycle of the release pattern, -1 for none
  source_t    restart_source;                  // traffic after the release pattern
  longint     frame_log [FRAME_LOG_DEPTH];     // I/O cycles of frame beats
  int         frame_count;
  longint     burst_cycle [256];               // I/O cycle that drives beat 0 of each random burst

  // TUNER EDITS
  // Edits change the random bursts of single tuners. A lag must stay below the
  // gap, so every burst ends inside its own period.
  typedef enum logic [2:0] {EDIT_LAG, EDIT_SKIP, EDIT_STOP, EDIT_NO_FRAME, EDIT_FRAME} edit_kind_t;

  typedef struct {
    edit_kind_t kind;
    logic [3:0] tuners;
    int         burst;                         // random_bursts_done, -1 for every burst
    int         value;                         // lag in I/O cycles, or a beat of the burst
  } edit_t;

  edit_t edits [16];
  int    edit_count;

  task automatic add_edit(input edit_kind_t kind, input logic [3:0] tuners, input int burst, input int value);
    if (edit_count < 16) edits[edit_count] = '{kind, tuners, burst, value};
    else fail("more than 16 tuner edits");
    edit_count++;
  endtask

  function automatic logic [7:0] edited_beat(input int t);
    int   lag;
    int   position;
    logic valid;
    logic frame;
    lag = 0;
    for (int e = 0; e < edit_count && e < 16; e++) begin
      if (edits[e].kind == EDIT_LAG && edits[e].tuners[t] && (edits[e].burst < 0 || edits[e].burst == random_bursts_done))
        lag += edits[e].value;
    end
    position = random_position - lag;
    valid = position >= 0 && position < BURST_BEATS;
    frame = position == 0 && random_symbol == 0;
    for (int e = 0; e < edit_count && e < 16; e++) begin
      if (edits[e].tuners[t] && (edits[e].burst < 0 || edits[e].burst == random_bursts_done)) begin
        case (edits[e].kind)
          EDIT_SKIP:     valid = 1'b0;
          EDIT_STOP:     if (position >= edits[e].value) valid = 1'b0;
          EDIT_NO_FRAME: if (position == 0) frame = 1'b0;
          EDIT_FRAME:    if (position == edits[e].value) frame = 1'b1;
          default: ;
        endcase
      end
    end
    return valid ? random_beat(frame) : 8'h00;
  endfunction

  function automatic logic [7:0] random_beat(input logic frame);
    logic [5:0] data;
    data = random_quiet ? 6'd0 : 6'($urandom);
    return {frame, 1'b1, data};
  endfunction

  // RELEASE PATTERN
  // The beat sampled on edge 1 after a release carries frame and must be
  // ignored. Edges 2 and 3 carry plain beats, and the traffic starts on edge 4,
  // the first edge on which the port must accept a beat.
  task automatic next_beats();
    logic [7:0] beat [4];
    for (int t = 0; t < 4; t++) beat[t] = 8'h00;

    if (restart_cycle >= 0 && io_cycle >= restart_cycle) begin
      if (io_cycle - restart_cycle < 3) begin
        source = SOURCE_IDLE;
        for (int t = 0; t < 4; t++) beat[t] = random_beat(io_cycle == restart_cycle);
      end else begin
        restart_cycle = -1;
        case_position = case_first_valid;
        case_start_cycle = io_cycle;
        random_position = 0;
        random_symbol = 0;
        random_bursts_done = 0;
        source = restart_source;
        u_monitor.prs_tolerance = source == SOURCE_CASE ? CASE_PRS_TOLERANCE : RANDOM_PRS_TOLERANCE;
      end
    end

    case (source)
      SOURCE_CASE: begin
        if (case_position < case_cycles) begin
          beat[0] = case_tuner0[case_position][7:0];
          beat[1] = case_tuner1[case_position][7:0];
          beat[2] = case_tuner2[case_position][7:0];
          beat[3] = case_tuner3[case_position][7:0];
          case_position++;
        end else begin
          source = SOURCE_IDLE;
        end
      end
      SOURCE_RANDOM: begin
        if (random_position == 0 && random_bursts_done < 256) burst_cycle[random_bursts_done] = io_cycle;
        if (edit_count > 0) begin
          for (int t = 0; t < 4; t++) beat[t] = edited_beat(t);
        end else if (random_position < BURST_BEATS) begin
          for (int t = 0; t < 4; t++) begin
            beat[t] = random_beat(random_position == 0 && random_symbol == 0);
          end
        end
        random_position++;
        if (random_position == BURST_BEATS + random_gap) begin
          random_position = 0;
          random_symbol = (random_symbol + 1) % random_symbols_per_frame;
          random_bursts_done++;
          if (random_bursts_left > 0) begin
            random_bursts_left--;
            if (random_bursts_left == 0) source = SOURCE_IDLE;
          end
        end
      end
      default: ;
    endcase

    for (int t = 0; t < 4; t++) begin
      if (inject_frame[t]) beat[t][7] = 1'b1;
    end
    inject_frame = 4'b0000;
    if ((beat[0][7] & beat[0][6]) | (beat[1][7] & beat[1][6]) | (beat[2][7] & beat[2][6]) | (beat[3][7] & beat[3][6])) begin
      if (frame_count < FRAME_LOG_DEPTH) frame_log[frame_count] = io_cycle;
      frame_count++;
    end
    for (int t = 0; t < 4; t++) tuner_beat[t] = beat[t];
  endtask

  // Quiet back-to-back bursts repeat one beat except around a frame beat
  function automatic logic beats_steady();
    return source == SOURCE_RANDOM && random_quiet && random_gap == 0 && restart_cycle < 0 && inject_frame == 4'b0000 &&
           edit_count == 0 &&
           !(random_symbol == 0 && random_position < 2);
  endfunction

  // A beat driven after edge c is sampled on edge c + 1. A beat that repeats
  // the last one is driven on the edge itself, which spares the simulator a
  // time step in every I/O cycle of a long quiet frame.
  always @(posedge clk_io) begin
    if (!beats_steady()) #(INPUT_DELAY_NS);
    next_beats();
  end

  // WAITS
  task automatic wait_io(input int cycles);
    repeat (cycles) @(posedge clk_io);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_source_idle();
    while (source != SOURCE_IDLE || restart_cycle >= 0) @(posedge clk_io);
  endtask

  // Waits up to `limit` I/O cycles for `expected` carriers after monitor index `start`.
  task automatic wait_carriers(input int start, input int expected, input int limit);
    int waited;
    waited = 0;
    while (u_monitor.count - start < expected && waited < limit) begin
      @(posedge clk_io);
      waited++;
    end
  endtask

  // Frame beats after I/O cycle `after`, numbered from 1
  function automatic longint frame_after(input longint after, input int number);
    int seen;
    seen = 0;
    for (int i = 0; i < frame_count && i < FRAME_LOG_DEPTH; i++) begin
      if (frame_log[i] > after) begin
        seen++;
        if (seen == number) return frame_log[i];
      end
    end
    return -1;
  endfunction

  // SPI ACCESS
  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    u_spi.write_register(address, data);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    u_spi.read_register(address, data);
  endtask

  task automatic spi_expect(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                            input string what);
    logic [15:0] data;
    spi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h under mask 0x%04h", what, address, data,
                     expected, mask));
    end
  endtask

  // Starts a write 19.03 ns after a rising edge of clk_io, so that its edge 32
  // falls 7.12 ns after the 39th rising edge from there. Returns that edge's I/O cycle.
  task automatic spi_write_aligned(input logic [6:0] address, input logic [15:0] data, input logic release_pattern,
                                   output longint edge_cycle);
    @(posedge clk_io);
    edge_cycle = io_cycle + 39;
    if (release_pattern) restart_cycle = edge_cycle;
    #19.03;
    spi_write(address, data);
  endtask

  // DECODER PORT CUT BY A RESET
  logic cut_check_armed;

  task automatic check_outputs_low(input string what);
    if (dec_valid !== 1'b0 || dec_frame !== 1'b0 || dec_data !== 7'h00) begin
      fail($sformatf("%s: decoder port not low after the reset asserted (valid %0b, frame %0b, data 0x%02h)", what,
                     dec_valid, dec_frame, dec_data));
    end
  endtask

  always @(posedge u_spi.final_edge) begin
    if (cut_check_armed) begin
      #1.0;
      check_outputs_low("soft reset");
      cut_check_armed = 1'b0;
    end
  end

  // IRQ
  // The interface allows 1 us for irq to follow an event, a clear or a mask write.
  task automatic wait_irq(input logic level, input string what);
    realtime start;
    start = $realtime;
    while (irq !== level && $realtime - start < 1000.0) @(posedge clk_core);
    if (irq !== level) fail($sformatf("%s: irq not %0b within 1 us", what, level));
    if (spi_sck !== 1'b0 || spi_cs_n !== 1'b1) fail($sformatf("%s: SPI not idle while irq was watched", what));
  endtask

  task automatic clear_status();
    spi_write(STATUS, STATUS_ALL);
  endtask

  // RESET
  longint  reset_release_cycle;
  longint  reset_release_core_cycle;
  realtime reset_release_time;

  // The host waits 1 us after rst_n rises before its first frame.
  task automatic reset_chip();
    u_monitor.enable = 1'b0;
    u_spi.checking = 1'b0;
    @(posedge clk_io);
    #7.123;
    rst_n = 1'b0;
    #500.0;
    rst_n = 1'b1;
    reset_release_cycle = io_cycle;
    reset_release_core_cycle = core_cycle;
    reset_release_time = $realtime;
    u_monitor.discard_partial();
    u_monitor.enable = 1'b1;
    u_spi.checking = 1'b1;
    #1000.0;
  endtask

  // CASE FILES
  function automatic int parse_number(input string text);
    if (text.len() > 2 && text.substr(0, 1) == "0x") return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  function automatic logic file_exists(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    string line;
    string key;
    string first;
    string second;
    string third;
    int    file;
    int    code;
    int    lines;
    logic  missing;

    case_name = name;
    case_cycles = -1;
    case_carriers = -1;
    case_first_valid = 0;
    case_register_count = 0;
    case_write_count = 0;
    case_has_early = 1'b0;
    case_status_line = -1;
    directory = {"tests/cases/", name, "/"};

    file = $fopen({directory, "case.txt"}, "r");
    if (file == 0) begin
      fail({"cannot open ", directory, "case.txt"});
      case_cycles = 0;
      case_carriers = 0;
      return;
    end
    while (!$feof(file)) begin
      line = "";
      code = $fgets(line, file);
      if (code == 0) break;
      key = "";
      first = "";
      second = "";
      third = "";
      code = $sscanf(line, "%s %s %s %s", key, first, second, third);
      if (key == "cycles") begin
        case_cycles = parse_number(first);
      end else if (key == "carriers") begin
        case_carriers = parse_number(first);
      end else if (key == "reg" && case_register_count < 16) begin
        case_register_address[case_register_count] = 7'(parse_number(first));
        case_register_value[case_register_count] = 16'(parse_number(second));
        case_register_count++;
      end else if (key == "write" && case_write_count < 16) begin
        case_write_line[case_write_count] = parse_number(first);
        case_write_address[case_write_count] = 7'(parse_number(second));
        case_write_value[case_write_count] = 16'(parse_number(third));
        case_write_count++;
      end else if (key == "write") begin
        fail($sformatf("%s: more than 16 writes during the replay", name));
      end else if (key == "status") begin
        case_status_line = parse_number(first);
        case_status_value = 16'(parse_number(second));
      end
    end
    $fclose(file);

    for (int i = 0; i < CASE_DEPTH; i++) begin
      case_tuner0[i] = 9'h100;
      case_tuner1[i] = 9'h100;
      case_tuner2[i] = 9'h100;
      case_tuner3[i] = 9'h100;
    end
    for (int i = 0; i < EXPECTED_DEPTH; i++) case_expected[i] = 33'h1_0000_0000;

    missing = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (!file_exists($sformatf("%stuner%0d.hex", directory, t))) begin
        fail($sformatf("cannot open %stuner%0d.hex", directory, t));
        missing = 1'b1;
      end
    end
    if (!file_exists({directory, "dec.hex"})) begin
      fail({"cannot open ", directory, "dec.hex"});
      missing = 1'b1;
    end
    if (missing) begin
      case_cycles = 0;
      case_carriers = 0;
      return;
    end
    $readmemh({directory, "tuner0.hex"}, case_tuner0);
    $readmemh({directory, "tuner1.hex"}, case_tuner1);
    $readmemh({directory, "tuner2.hex"}, case_tuner2);
    $readmemh({directory, "tuner3.hex"}, case_tuner3);
    $readmemh({directory, "dec.hex"}, case_expected);
    if (file_exists({directory, "dec_early.hex"})) begin
      for (int i = 0; i < EXPECTED_DEPTH; i++) case_early[i] = 33'h1_0000_0000;
      $readmemh({directory, "dec_early.hex"}, case_early);
      case_has_early = 1'b1;
    end

    // Line counts against case.txt
    lines = 0;
    while (lines < CASE_DEPTH && case_tuner0[lines] != 9'h100) lines++;
    if (case_cycles < 0) case_cycles = lines;
    if (lines != case_cycles) begin
      fail($sformatf("%s: tuner0.hex has %0d lines, case.txt says %0d", name, lines, case_cycles));
    end
    for (int i = 0; i < case_cycles; i++) begin
      if (case_tuner1[i][8] | case_tuner2[i][8] | case_tuner3[i][8]) begin
        fail($sformatf("%s: tuner files shorter than %0d lines", name, case_cycles));
        break;
      end
    end
    lines = 0;
    while (lines < EXPECTED_DEPTH && case_expected[lines] != 33'h1_0000_0000) lines++;
    if (case_carriers < 0) case_carriers = lines;
    if (lines != case_carriers) begin
      fail($sformatf("%s: dec.hex has %0d lines, case.txt says %0d", name, lines, case_carriers));
    end
    if (case_has_early) begin
      lines = 0;
      while (lines < EXPECTED_DEPTH && case_early[lines] != 33'h1_0000_0000) lines++;
      if (lines != case_carriers) begin
        fail($sformatf("%s: dec_early.hex has %0d lines, case.txt says %0d", name, lines, case_carriers));
      end
    end
    case_first_valid = 0;
    while (case_first_valid < case_cycles && !(case_tuner0[case_first_valid][6] | case_tuner1[case_first_valid][6] |
                                               case_tuner2[case_first_valid][6] | case_tuner3[case_first_valid][6])) begin
      case_first_valid++;
    end
    $display("case %s: %0d I/O cycles, %0d carriers, %0d register writes, %0d during the replay", name, case_cycles,
             case_carriers, case_register_count, case_write_count);
  endtask

  // The PRS phases p are taken from the model's first combined PRS in a case.
  // The cases' interferers leave up to about 32 LSB between y and p, while
  // random carriers on independent branches leave 1 LSB.
  //
  // A branch that joins combining on a PRS after being out has an empty or
  // decayed covariance row, so the other branches' u = R^-1 hc fall to a few
  // LSB and their rounding leaves y = p conj(g) / Re(g) with no fixed bound.
  // Random segments therefore skip such a PRS (u_monitor.prs_excused), and the
  // prs_rejoin case of the covariance run compares one with the model instead.
  localparam int CASE_PRS_TOLERANCE = 64;
  localparam int RANDOM_PRS_TOLERANCE = 8;

  task automatic load_prs_phases(input string name);
    string path;
    path = {"tests/cases/", name, "/dec.hex"};
    if (!file_exists(path)) begin
      fail({"cannot open ", path});
      return;
    end
    for (int i = 0; i < EXPECTED_DEPTH; i++) case_expected[i] = 33'h1_0000_0000;
    $readmemh(path, case_expected);
    if (!case_expected[0][29]) fail({path, " does not begin with a PRS"});
    for (int k = 0; k < CARRIERS; k++) begin
      int i_part;
      int q_part;
      i_part = int'($signed(case_expected[k][27:16]));
      q_part = int'($signed(case_expected[k][15:4]));
      if (i_part > q_part && i_part > -q_part) u_monitor.prs_phase[k] = 2'd0;
      else if (q_part > i_part && q_part > -i_part) u_monitor.prs_phase[k] = 2'd1;
      else if (-i_part > q_part && -i_part > -q_part) u_monitor.prs_phase[k] = 2'd2;
      else u_monitor.prs_phase[k] = 2'd3;
    end
    u_monitor.prs_tolerance = CASE_PRS_TOLERANCE;
    u_monitor.prs_loaded = 1'b1;
  endtask

  task automatic configure_case();
    for (int i = 0; i < case_register_count; i++) begin
      spi_write(case_register_address[i], case_register_value[i]);
    end
  endtask

  function automatic logic [15:0] case_register(input logic [6:0] address, input logic [15:0] default_value);
    logic [15:0] value;
    value = default_value;
    for (int i = 0; i < case_register_count; i++) begin
      if (case_register_address[i] == address) value = case_register_value[i];
    end
    return value;
  endfunction

  // Keeps the start-up frame and the PRS of the next frame, the first symbol that
  // is combined. The replay stops at the end of that burst on every tuner.
  task automatic trim_case();
    int stop;
    stop = 0;
    for (int t = 0; t < 4; t++) begin
      int frames;
      frames = 0;
      for (int i = 0; i < case_cycles; i++) begin
        logic [8:0] line;
        line = t == 0 ? case_tuner0[i] : t == 1 ? case_tuner1[i] : t == 2 ? case_tuner2[i] : case_tuner3[i];
        if (line[7] & line[6]) frames++;
        if (frames == 2) begin
          if (i + BURST_BEATS > stop) stop = i + BURST_BEATS;
          break;
        end
      end
    end
    if (stop == 0 || stop > case_cycles || case_carriers < CARRIERS) begin
      fail($sformatf("%s: no second frame to trim the case at", case_name));
      return;
    end
    case_cycles = stop;
    case_carriers = CARRIERS;
    $display("case %s trimmed to %0d I/O cycles and %0d carriers", case_name, case_cycles, case_carriers);
  endtask

  // Replays the case from its first line and returns the monitor index where its output begins.
  task automatic play_case(output int segment);
    @(posedge clk_io);
    segment = u_monitor.count;
    case_position = 0;
    source = SOURCE_CASE;
    u_monitor.prs_tolerance = CASE_PRS_TOLERANCE;
  endtask

  // Edge 32 of each write falls in the I/O cycle after the ports sample its tuner line.
  task automatic play_writes();
    for (int i = 0; i < case_write_count; i++) begin
      longint sample_cycle;
      longint edge_cycle;
      do @(posedge clk_io); while (case_position < case_write_line[i] - 39);
      sample_cycle = io_cycle + 1 + case_write_line[i] - case_position;
      spi_write_aligned(case_write_address[i], case_write_value[i], 1'b0, edge_cycle);
      if (edge_cycle != sample_cycle) begin
        fail($sformatf("%s: edge 32 of write %0d at I/O cycle %0d, but tuner line %0d is sampled at %0d", case_name, i,
                       edge_cycle, case_write_line[i], sample_cycle));
      end
    end
  endtask

  // A case that ends by cutting its last symbol on every tuner gives the
  // STATUS due before the cut, read when the replay reaches that tuner line.
  task automatic play_status_read();
    if (case_status_line < 0) return;
    while (source == SOURCE_CASE && case_position < case_status_line) @(posedge clk_io);
    spi_expect(STATUS, case_status_value, 16'hFFFF, $sformatf("%s status at tuner line %0d", case_name,
                                                               case_status_line));
  endtask

  // A group of 16 carriers that matches dec_early.hex throughout is accepted as
  // well. The groups are subbands only while every symbol of the case is whole.
  function automatic logic early_subband(input int segment, input int index);
    int first;
    if (!case_has_early) return 1'b0;
    first = index - index % 16;
    for (int i = first; i < first + 16 && i < case_carriers; i++) begin
      if (segment + i >= u_monitor.count || u_monitor.word[segment + i] !== case_early[i][31:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The pipeline and both FIFOs hold far fewer than 400 I/O cycles of carriers,
  // and a paused output falls behind by at most one burst.
  task automatic finish_case(input int segment);
    wait_source_idle();
    wait_carriers(segment, case_carriers, BURST_BEATS + 400);
    wait_io(400);
  endtask

  task automatic compare_case(input int segment, input string what);
    int received;
    int mismatches;
    received = u_monitor.count - segment;
    mismatches = 0;
    for (int i = 0; i < case_carriers && i < received; i++) begin
      if (u_monitor.word[segment + i] !== case_expected[i][31:0] && !early_subband(segment, i)) begin
        if (mismatches < 10 && case_has_early) begin
          fail($sformatf("%s: %s carrier %0d, sent at %0t: expected %08h, or %08h in dec_early.hex, seen %08h", what,
                         case_name, i, u_monitor.word_time[segment + i], case_expected[i][31:0], case_early[i][31:0],
                         u_monitor.word[segment + i]));
        end else if (mismatches < 10) begin
          fail($sformatf("%s: %s carrier %0d, sent at %0t: expected %08h, seen %08h", what, case_name, i,
                         u_monitor.word_time[segment + i], case_expected[i][31:0], u_monitor.word[segment + i]));
        end
        mismatches++;
      end
    end
    if (received != case_carriers) begin
      fail($sformatf("%s: %s gave %0d carriers, dec.hex has %0d", what, case_name, received, case_carriers));
    end
    if (mismatches > 10) fail($sformatf("%s: %0d mismatches in all", what, mismatches));
    $display("%s: %0d of %0d carriers compared, %0d mismatches", what,
             received < case_carriers ? received : case_carriers, case_carriers, mismatches);
  endtask

  // Output after a reset or resync begins with dec_frame, after the second frame beat that follows `after`.
  task automatic check_output_start(input int segment, input longint after, input string what);
    longint second_prs;
    second_prs = frame_after(after, 2);
    if (u_monitor.count <= segment) begin
      fail($sformatf("%s: no output", what));
      return;
    end
    if (u_monitor.word[segment][29] !== 1'b1) begin
      fail($sformatf("%s: first carrier at I/O cycle %0d has no dec_frame", what, u_monitor.word_cycle[segment]));
    end
    if (second_prs < 0 || u_monitor.word_cycle[segment] <= second_prs) begin
      fail($sformatf("%s: dec_valid at I/O cycle %0d, before the second PRS after cycle %0d (at %0d)", what,
                     u_monitor.word_cycle[segment], after, second_prs));
    end
  endtask

  // `carriers` contiguous carriers per symbol, dec_frame on the first when `framed`
  task automatic check_symbols(input int segment, input int symbols, input int carriers, input logic framed,
                               input string what, output longint longest);
    longint span;
    longest = 0;
    if (u_monitor.count - segment < (symbols - 1) * CARRIERS + carriers) begin
      fail($sformatf("%s: %0d carriers, expected %0d symbols", what, u_monitor.count - segment, symbols));
      return;
    end
    for (int s = 0; s < symbols; s++) begin
      int first;
      first = segment + s * CARRIERS;
      for (int c = 0; c < carriers; c++) begin
        logic expected_frame;
        expected_frame = framed && c == 0;
        if (u_monitor.word[first + c][29] !== expected_frame) begin
          fail($sformatf("%s: symbol %0d carrier %0d has dec_frame %0b", what, s, c, u_monitor.word[first + c][29]));
        end
        if (c > 0 && u_monitor.word_cycle[first + c] != u_monitor.word_cycle[first + c - 1] + 4) begin
          fail($sformatf("%s: symbol %0d has a gap of %0d I/O cycles before carrier %0d", what, s,
                         u_monitor.word_cycle[first + c] - u_monitor.word_cycle[first + c - 1] - 4, c));
        end
      end
      span = u_monitor.word_cycle[first + carriers - 1] + 4 - u_monitor.word_cycle[first];
      if (span > longest) longest = span;
    end
  endtask

  // A reset by rst_n or core_reset, and BIST, leave R = LOADING x I in every
  // subband, so full-scale random carriers give reliability 15 on the first
  // combined PRS. One subband of exceptions is allowed for carriers near zero
  // on every branch. An I/O reset alone keeps the covariance, but frames of one
  // PRS need not have built one, so that case is not judged.
  task automatic check_first_reliability(input int segment, input string what);
    int carriers;
    int saturated;
    carriers = u_monitor.count - segment < CARRIERS ? u_monitor.count - segment : CARRIERS;
    saturated = 0;
    for (int i = 0; i < carriers; i++) begin
      if (u_monitor.word[segment + i][3:0] == 4'd15) saturated++;
    end
    if (carriers < 64) begin
      fail($sformatf("%s: %0d carriers are too few to judge the covariance", what, carriers));
    end else if (saturated < carriers - 16) begin
      fail($sformatf("%s: %0d of %0d carriers of the first PRS at reliability 15, so the covariance was not reset",
                     what, saturated, carriers));
    end
  endtask

  // The start-up PRS after a release and one combined PRS, from random traffic
  task automatic check_restart(input int segment, input logic fresh, input string what);
    longint longest;
    wait_source_idle();
    wait_carriers(segment, CARRIERS, BURST_BEATS + 400);
    wait_io(400);
    check_output_start(segment, reset_release_cycle, what);
    check_symbols(segment, 1, CARRIERS, 1'b1, what, longest);
    if (u_monitor.count - segment != CARRIERS) begin
      fail($sformatf("%s: %0d carriers from the start-up PRS and one more, expected %0d", what,
                     u_monitor.count - segment, CARRIERS));
    end
    if (fresh) check_first_reliability(segment, what);
  endtask

  // TRAFFIC
  task automatic start_random(input int symbols_per_frame, input int gap, input int bursts);
    @(posedge clk_io);
    random_position = 0;
    random_symbol = 0;
    random_symbols_per_frame = symbols_per_frame;
    random_gap = gap;
    random_bursts_left = bursts;
    random_bursts_done = 0;
    source = SOURCE_RANDOM;
    u_monitor.prs_tolerance = RANDOM_PRS_TOLERANCE;
  endtask

  task automatic stop_traffic();
    @(posedge clk_io);
    source = SOURCE_IDLE;
  endtask

  // Waits for `position` in random burst `burst`, counted from the start of the traffic
  task automatic wait_burst(input int burst, input int position);
    while (source == SOURCE_RANDOM && (random_bursts_done < burst ||
                                       (random_bursts_done == burst && random_position < position))) begin
      @(posedge clk_io);
    end
  endtask

  task automatic clear_edits();
    edit_count = 0;
  endtask

  // Whole symbols from `segment`, with dec_frame on the first of every frame of `frame_length`
  task automatic check_frames(input int segment, input int symbols, input int frame_length, input string what);
    longint longest;
    if (u_monitor.count - segment < symbols * CARRIERS) begin
      fail($sformatf("%s: %0d carriers, expected %0d symbols", what, u_monitor.count - segment, symbols));
      return;
    end
    for (int s = 0; s < symbols; s++) begin
      check_symbols(segment + s * CARRIERS, 1, CARRIERS, s % frame_length == 0, $sformatf("%s, symbol %0d", what, s),
                    longest);
    end
  endtask

  // Back-to-back bursts, each a frame of one PRS, until the second gives output
  task automatic start_flowing(input string what);
    int start;
    start = u_monitor.count;
    start_random(1, 0, 0);
    wait_carriers(start, 100, 3 * BURST_BEATS);
    if (u_monitor.count - start < 100) fail($sformatf("%s: no output before the reset", what));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    int      segment;
    longint  longest;
    realtime virus_from_ns;
    realtime virus_to_ns;

    reset_chip();
    segment = u_monitor.count;
    start_random(1, 0, 3);

    // Every unit is busy from the second burst, which is combined, to the last.
    while (random_bursts_done < 1) @(posedge clk_io);
    virus_from_ns = $realtime;
    wait_source_idle();
    virus_to_ns = $realtime;
    wait_carriers(segment, 2 * CARRIERS, 2000);
    wait_io(400);

    check_output_start(segment, reset_release_cycle, "workload");
    if (u_monitor.count - segment != 2 * CARRIERS) begin
      fail($sformatf("workload: %0d carriers from 3 bursts, expected %0d", u_monitor.count - segment, 2 * CARRIERS));
    end
    check_symbols(segment, 2, CARRIERS, 1'b1, "workload", longest);
    check_first_reliability(segment, "workload");
    $display("FIGURE symbol_io_cycles %0d", longest);
    $display("FIGURE virus_from_ns %0d", longint'(virus_from_ns));
    $display("FIGURE virus_to_ns %0d", longint'(virus_to_ns));
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "workload status");
  endtask

  // RUN: CASE REPLAY
  task automatic run_case(input string name, input logic [15:0] expected_status);
    int segment;

    load_case(name);
    reset_chip();
    configure_case();
    play_case(segment);
    play_writes();
    play_status_read();
    finish_case(segment);
    compare_case(segment, name);
    spi_expect(STATUS, expected_status, 16'hFFFF, {name, " status"});
  endtask

  // RUN: COVARIANCE
  // A write of m while a subband is averaged, a branch that only renews its
  // estimate on a PRS, a symbol cut inside a subband, and a branch combined
  // again on a PRS with its covariance row still empty
  task automatic run_covariance();
    run_case("tracking_write", 16'h0000);
    run_case("rejoin_estimate", STATUS_DROPOUT);
    run_case("cut_subband", STATUS_DROPOUT);
    run_case("prs_rejoin", STATUS_DROPOUT);
  endtask

  // RUN: BIST BY PIN
  // Done must rise on scan_out[0] within the run's 6,000 core cycles of the start,
  // with 8 more for the pin's synchroniser, and fail must stay low meanwhile.
  longint bist_done_cycle;                    // core edge that raised scan_out[0]
  longint irq_rise_cycle;
  realtime irq_rise_time;
  longint final_edge_cycle;                   // core edges before the last SPI edge 32

  always @(posedge scan_out[0]) bist_done_cycle = core_cycle;
  always @(posedge irq) begin
    irq_rise_cycle = core_cycle;
    irq_rise_time = $realtime;
  end
  always @(posedge u_spi.final_edge) final_edge_cycle = core_cycle;

  task automatic wait_bist_pin(input string what, input realtime start, output longint done_cycle);
    realtime limit;
    limit = 6008.0 * nominal_core_period_ns;
    while (scan_out[0] !== 1'b1 && $realtime - start < limit) begin
      @(posedge clk_core);
      if (scan_out[1] !== 1'b0) begin
        fail($sformatf("%s: scan_out[1] high during BIST", what));
        break;
      end
    end
    done_cycle = io_cycle;
    if (scan_out[0] !== 1'b1) fail($sformatf("%s: BIST not done within 6,008 core cycles", what));
  endtask

  // Run length in core edges after the start, up to the edge that sets done
  task automatic check_bist_length(input string what, input longint start_cycle, input longint end_cycle,
                                   input int shortest, input int longest);
    longint length;
    length = end_cycle - start_cycle;
    $display("%s: %0d core cycles", what, length);
    if (length < shortest || length > longest) begin
      fail($sformatf("%s: BIST took %0d core cycles, expected %0d to %0d", what, length, shortest, longest));
    end
  endtask

  // Starts a STATUS read so that bist_done, due on core edge `done_cycle`, is
  // set close to SPI edge `edge_number`. Edge n comes 2n - 1 half periods of
  // spi_sck after spi_cs_n falls.
  task automatic read_status_near(input longint done_cycle, input int edge_number, output logic [15:0] data);
    longint lead;
    lead = longint'(real'(2 * edge_number - 1) * u_spi.half_period_ns / nominal_core_period_ns);
    while (core_cycle < done_cycle - lead) @(posedge clk_core);
    #1.0;
    spi_read(STATUS, data);
  endtask

  task automatic run_bist_pad();
    logic [15:0] data;
    int      segment;
    longint  start_cycle;
    longint  done_cycle;
    longint  longest;
    realtime start;
    realtime bist_to_ns;

    reset_chip();
    if (scan_out !== 4'b0000) fail($sformatf("scan_out 0x%h with bist_mode low", scan_out));
    spi_write(IRQ_MASK, STATUS_BIST_DONE);
    wait_core(16);
    if (irq !== 1'b0) fail("irq high before BIST");
    start_flowing("bist_pad");

    // Start by pin in mid-traffic
    u_monitor.enable = 1'b0;
    @(posedge clk_io);
    #11.0;
    bist_mode = 1'b1;
    start = $realtime;
    start_cycle = core_cycle;
    wait_core(16);
    u_monitor.discard_partial();
    u_monitor.enable = 1'b1;
    segment = u_monitor.count;
    check_outputs_low("BIST start");
    if (scan_out !== 4'b0000) fail($sformatf("scan_out 0x%h at the start of BIST", scan_out));
    spi_expect(CONTROL, 16'h00F4, 16'hFFFF, "bist_start reads 1 during a run started by pin");

    // Done set at edge 18 of a read, after its capture window, must wait for the next read.
    read_status_near(start_cycle + BIST_CYCLES + 1, 18, data);
    if (data !== 16'h0000) fail($sformatf("STATUS read 0x%04h with bist_done set after edge 16", data));
    wait_bist_pin("bist_pad", start, done_cycle);
    bist_to_ns = $realtime;
    if (scan_out !== 4'b0001) fail($sformatf("scan_out 0x%h after BIST, expected done and no fail", scan_out));

    // Power window of the run started by the pin
    $display("FIGURE bist_from_ns %0d", longint'(start));
    $display("FIGURE bist_to_ns %0d", longint'(bist_to_ns));

    // The tuners cut their burst and begin a new frame just after the run, so
    // the start-up PRS follows at once.
    wait_io(8);
    start_random(1, 0, 0);
    wait_irq(1'b1, "bist_pad done");
    // Exact run length by pin, at scan_out[0] and at irq from bist_done
    check_bist_length("bist_pad done on scan_out[0]", start_cycle, bist_done_cycle, BIST_CYCLES, BIST_CYCLES + 1);
    check_bist_length("bist_pad irq from bist_done", start_cycle, irq_rise_cycle, BIST_CYCLES + BIST_IRQ_CYCLES,
                      BIST_CYCLES + BIST_IRQ_CYCLES + 1);

    spi_expect(STATUS, STATUS_BIST_DONE, 16'hFFFF, "bist_pad status");
    spi_expect(BIST_RESULT, 16'h0000, 16'hFFFF, "bist_pad result");
    spi_expect(CONTROL, 16'h00F0, 16'hFFFF, "bist_pad control after BIST");
    spi_write(STATUS, STATUS_BIST_DONE);
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "bist_pad status cleared");
    wait_irq(1'b0, "bist_pad cleared");
    if (scan_out !== 4'b0001) fail($sformatf("scan_out 0x%h after the STATUS clear", scan_out));

    // Output again from the second PRS after the run
    wait_carriers(segment, 300, 3 * BURST_BEATS);
    stop_traffic();
    check_output_start(segment, done_cycle, "bist_pad");
    check_symbols(segment, 1, 300, 1'b1, "bist_pad", longest);
    check_first_reliability(segment, "bist_pad");

    // With bist_mode high a run starts after the rst_n release, and rst_n abandons it.
    reset_chip();
    if (scan_out[0] !== 1'b0) fail("scan_out[0] high in a run started by the rst_n release");
    wait_core(2000);
    reset_chip();
    if (scan_out[0] !== 1'b0) fail("scan_out[0] high after rst_n abandoned a run");
    // Done set at edge 4 of a read, before its capture window, must show in it.
    read_status_near(reset_release_core_cycle + BIST_CYCLES + BIST_RESET_CYCLES + 1, 4, data);
    if (data !== STATUS_BIST_DONE) fail($sformatf("STATUS read 0x%04h with bist_done set before edge 8", data));
    wait_bist_pin("bist_pad after rst_n", reset_release_time, done_cycle);
    // Exact run length from the rst_n release
    check_bist_length("bist_pad after rst_n, done on scan_out[0]", reset_release_core_cycle, bist_done_cycle,
                      BIST_CYCLES + BIST_RESET_CYCLES, BIST_CYCLES + BIST_RESET_CYCLES + 1);
    spi_expect(STATUS, STATUS_BIST_DONE, 16'hFFFF, "bist_pad status after rst_n");
    if (irq !== 1'b0) fail("irq high with IRQ_MASK reset by rst_n");

    bist_mode = 1'b0;
    wait_core(8);
    if (scan_out !== 4'b0000) fail($sformatf("scan_out 0x%h after bist_mode fell", scan_out));
  endtask

  // RESET IN MID-TRAFFIC
  typedef enum logic [1:0] {RESET_CHIP, RESET_CORE, RESET_IO, RESET_BIST} reset_kind_t;

  task automatic assert_reset(input reset_kind_t kind, input string what);
    u_monitor.enable = 1'b0;
    case (kind)
      RESET_CHIP: begin
        @(posedge clk_io);
        #13.0;
        rst_n = 1'b0;
        u_spi.checking = 1'b0;
        #1.0;
        check_outputs_low(what);
      end
      RESET_CORE: begin
        cut_check_armed = 1'b1;
        spi_write(CONTROL, 16'h00F1);
      end
      RESET_IO: begin
        cut_check_armed = 1'b1;
        spi_write(CONTROL, 16'h00F2);
      end
      default: begin
        cut_check_armed = 1'b1;
        spi_write(CONTROL, 16'h00F7);
        spi_expect(CONTROL, 16'h00F3, 16'hFFFF, "bist_start ignored when the resets were not held before");
        spi_write(CONTROL, 16'h00F7);
      end
    endcase
    if (cut_check_armed) fail($sformatf("%s: edge 32 of the reset write not seen", what));
    u_monitor.discard_partial();
    u_monitor.enable = 1'b1;
  endtask

  // The release comes with the release pattern on the tuner ports, so the case restarts on edge 4.
  task automatic release_reset(input reset_kind_t kind);
    longint edge_cycle;
    case (kind)
      RESET_CHIP: begin
        @(posedge clk_io);
        restart_cycle = io_cycle;
        reset_release_cycle = io_cycle;
        #7.123;
        rst_n = 1'b1;
        u_spi.checking = 1'b1;
      end
      default: begin
        spi_write_aligned(CONTROL, 16'h00F0, 1'b1, edge_cycle);
        reset_release_cycle = edge_cycle;
      end
    endcase
  endtask

  // After rst_n the trimmed case is compared with the model. The soft resets
  // restart with random frames of one PRS, judged by y = p and by the
  // reliability that the covariance left by the reset gives.
  task automatic run_reset(input reset_kind_t kind, input string what);
    int     segment;
    logic [15:0] tracking;

    // The release after rst_n replays the singular case, whose registers are
    // written only after the release because LOADING 0 would clip W in the
    // random traffic before it.
    if (kind == RESET_CHIP) begin
      load_case("singular");
    end else begin
      load_case("interferer");
    end
    trim_case();
    reset_chip();
    if (kind != RESET_CHIP) configure_case();
    start_flowing(what);
    assert_reset(kind, what);
    segment = u_monitor.count;

    // Accesses in reset, with a PRS burst starting inside it
    if (kind == RESET_CHIP) begin
      spi_write(LOADING, 16'h0055);
    end else begin
      spi_expect(STATUS, 16'h0000, 16'hFFFF, {what, " STATUS read in reset"});
      spi_expect(SYMBOL, 16'h0000, 16'hFFFF, {what, " SYMBOL in reset"});
    end
    start_random(1, 0, 0);
    wait_io(40);
    restart_source = kind == RESET_CHIP ? SOURCE_CASE : SOURCE_RANDOM;
    random_bursts_left = 2;

    // The singular covariance clips W, so its combined PRS leaves p. The
    // comparison with the model judges it instead.
    if (kind == RESET_CHIP) u_monitor.prs_loaded = 1'b0;
    release_reset(kind);

    // First SPI access after the release
    tracking = case_register(TRACKING, 16'h0043);
    if (kind == RESET_CHIP) begin
      #1000.0;
      spi_write(TRACKING, tracking);
      spi_expect(TRACKING, tracking, 16'hFFFF, {what, " write in the first frame"});
      spi_expect(LOADING, 16'h0100, 16'hFFFF, {what, " LOADING written while rst_n was low"});
      configure_case();
    end else begin
      spi_expect(STATUS, 16'h0000, 16'hFFFF, {what, " STATUS read in the frame after the release"});
      spi_write(TRACKING, tracking);
      spi_expect(TRACKING, tracking, 16'hFFFF, {what, " TRACKING after the release"});
    end
    spi_expect(CONTROL, 16'h00F0, 16'hFFFF, {what, " CONTROL after the release"});

    if (kind == RESET_CHIP) begin
      finish_case(segment);
      check_output_start(segment, reset_release_cycle, what);
      compare_case(segment, what);
      u_monitor.prs_loaded = 1'b1;
    end else begin
      check_restart(segment, kind == RESET_CORE, what);
    end
    spi_expect(STATUS, 16'h0000, 16'hFFFF, {what, " status"});
  endtask

  // REPEATED I/O RESETS
  // Each reset asserts while the start-up PRS is read from the buffers, with
  // edge 32 of its write 4 ns into a clk_core cycle. The cycle number steps
  // through the 16 phases of the lane slot, so that some reset meets a carrier
  // in its check stage. The release restarts the tuners at once.
  localparam int IO_RESET_REPEATS = 16;
  localparam int EDGE_32_CORE_CYCLES = 186;   // 1,575 ns from the start of a write, rounded up

  task automatic run_io_reset_repeats();
    logic [15:0] data;
    longint      edge_cycle;
    realtime     start;
    real         lead_ns;

    reset_chip();
    restart_source = SOURCE_RANDOM;
    start_random(1, 0, 0);
    wait_io(300);
    lead_ns = EDGE_32_CORE_CYCLES * nominal_core_period_ns + 4.0 - (u_spi.half_period_ns * 63.0);
    for (int i = 0; i < IO_RESET_REPEATS; i++) begin
      @(posedge clk_core);
      while ((core_cycle + EDGE_32_CORE_CYCLES) % 16 != i % 16) @(posedge clk_core);
      start = $realtime;
      #(lead_ns);
      spi_write(CONTROL, 16'h00F2);
      if (i == 0) begin
        $display("repeated I/O resets: edge 32 %.2f ns after a clk_core edge",
                 u_spi.edge_time[32] - start - EDGE_32_CORE_CYCLES * nominal_core_period_ns);
      end
      spi_write_aligned(CONTROL, 16'h00F0, 1'b1, edge_cycle);
      spi_read(STATUS, data);
      if (data !== 16'h0000) begin
        fail($sformatf("repeated I/O resets: STATUS read 0x%04h after reset %0d, edge 32 in clk_core phase %0d of 16",
                       data, i, i % 16));
        clear_status();
      end
      wait_io(40 + $urandom % 60);
    end
    stop_traffic();
  endtask

  // RUN: BIST BY SPI
  task automatic run_bist_spi();
    int       segment;
    longint   start_cycle;
    logic [15:0] data;
    realtime  start;

    reset_chip();
    start_flowing("bist_spi");

    spi_write(IRQ_MASK, STATUS_BIST_DONE);
    spi_write(CONTROL, 16'h00F4);
    spi_expect(CONTROL, 16'h00F0, 16'hFFFF, "bist_start ignored without the resets");
    assert_reset(RESET_BIST, "bist_spi");
    start = $realtime - 150.0;
    start_cycle = final_edge_cycle;
    segment = u_monitor.count;
    spi_expect(CONTROL, 16'h00F7, 16'hFFFF, "bist_start reads 1 while BIST runs");

    // Done set after the capture time of a read and before its edge 16 must wait
    // for the next read. spi_sck runs at 5 MHz here, so that edge 16 comes
    // 1.6 us after edge 8, and done is placed near edge 12.
    u_spi.half_period_ns = SLOW_SPI_HALF_PERIOD_NS;
    read_status_near(start_cycle + BIST_CYCLES + 1, 12, data);
    u_spi.half_period_ns = 25.0;
    if (irq !== 1'b1 || irq_rise_time - BIST_IRQ_CYCLES * nominal_core_period_ns < u_spi.edge_time[8] + CAPTURE_NS
        || irq_rise_time > u_spi.edge_time[16]) begin
      fail($sformatf("bist_spi: irq from bist_done rose %.1f ns after edge 8 of the slow read, not between %.1f ns and edge 16",
                     irq_rise_time - u_spi.edge_time[8], CAPTURE_NS + BIST_IRQ_CYCLES * nominal_core_period_ns));
    end
    $display("bist_spi: slow read, irq rose %.1f ns after edge 8, edge 16 at %.1f ns", irq_rise_time - u_spi.edge_time[8],
             u_spi.edge_time[16] - u_spi.edge_time[8]);
    if (data !== 16'h0000) fail($sformatf("STATUS read 0x%04h with bist_done set after the capture time", data));
    spi_expect(STATUS, STATUS_BIST_DONE, 16'hFFFF, "bist_spi read after the slow read");

    // A read that starts 6,008 core cycles after edge 32 of the start must see done.
    forever begin
      realtime read_start;
      read_start = $realtime;
      spi_read(STATUS, data);
      if (data[12]) break;
      if (read_start - start > 6008.0 * nominal_core_period_ns) begin
        fail("bist_spi: BIST not done within 6,008 core cycles");
        break;
      end
    end
    $display("bist_spi: done seen %.1f us after the start", ($realtime - start) / 1000.0);
    // Exact run length from edge 32 of the start, seen at irq from bist_done
    if (irq !== 1'b1) fail("bist_spi: irq low with bist_done set and unmasked");
    else check_bist_length("bist_spi irq from bist_done", start_cycle, irq_rise_cycle, BIST_CYCLES + BIST_IRQ_CYCLES,
                           BIST_CYCLES + BIST_IRQ_CYCLES + 1);
    spi_expect(STATUS, STATUS_BIST_DONE, 16'hFFFF, "bist_spi status");
    spi_expect(BIST_RESULT, 16'h0000, 16'hFFFF, "bist_spi result");
    spi_expect(CONTROL, 16'h00F3, 16'hFFFF, "bist_spi soft resets still held after BIST");
    spi_expect(SYMBOL, 16'h0000, 16'hFFFF, "bist_spi SYMBOL after BIST");
    clear_status();

    start_random(1, 0, 0);
    wait_io(40);
    restart_source = SOURCE_RANDOM;
    random_bursts_left = 2;
    release_reset(RESET_BIST);
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "bist_spi STATUS in the frame after the release");
    check_restart(segment, 1'b1, "bist_spi");
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "bist_spi status after traffic");
  endtask

  // RUN: SPI
  typedef struct {
    logic [6:0]  address;
    logic [15:0] reset_value;
    logic [15:0] writable;                     // bits that read back what was written
  } register_t;

  task automatic check_reset_values(input string what);
    spi_expect(ID, 16'h4B42, 16'hFFFF, {what, " ID"});
    spi_expect(CONTROL, 16'h00F0, 16'hFFFF, {what, " CONTROL"});
    spi_expect(TRACKING, 16'h0043, 16'hFFFF, {what, " TRACKING"});
    spi_expect(LOADING, 16'h0100, 16'hFFFF, {what, " LOADING"});
    spi_expect(STATUS, 16'h0000, 16'hFFFF, {what, " STATUS"});
    spi_expect(IRQ_MASK, 16'h0000, 16'hFFFF, {what, " IRQ_MASK"});
    spi_expect(BIST_RESULT, 16'h0000, 16'hFFFF, {what, " BIST_RESULT"});
    spi_expect(SYMBOL, 16'h0000, 16'hFFFF, {what, " SYMBOL"});
    spi_expect(REVISION, 16'h0203, 16'hFFFF, {what, " REVISION"});
  endtask

  task automatic run_spi();
    logic [15:0] data;
    logic [15:0] patterns [4];
    register_t   registers [4];
    int          segment;

    // First frame after reset is a write
    reset_chip();
    spi_write(TRACKING, 16'h00A5);
    spi_expect(TRACKING, 16'h00A5, 16'hFFFF, "write in the first frame after reset");

    // First frame after reset is a read
    reset_chip();
    spi_expect(REVISION, 16'h0203, 16'hFFFF, "REVISION in the first frame after reset");
    check_reset_values("reset value");

    // Read and write
    patterns[0] = 16'hFFFF;
    patterns[1] = 16'h0000;
    patterns[2] = 16'hA5A5;
    patterns[3] = 16'h5A5A;
    registers[0] = '{CONTROL, 16'h00F0, 16'h00F3};
    registers[1] = '{TRACKING, 16'h0043, 16'h00FF};
    registers[2] = '{LOADING, 16'h0100, 16'hFFFF};
    registers[3] = '{IRQ_MASK, 16'h0000, 16'h3FFF};
    foreach (registers[r]) begin
      foreach (patterns[p]) begin
        spi_write(registers[r].address, patterns[p]);
        spi_expect(registers[r].address, patterns[p] & registers[r].writable, 16'hFFFF,
                   $sformatf("write 0x%04h", patterns[p]));
      end
      spi_write(registers[r].address, registers[r].reset_value);
    end

    // Read-only registers
    spi_write(ID, 16'h1234);
    spi_write(STATUS, 16'hFFFF);
    spi_write(BIST_RESULT, 16'hFFFF);
    spi_write(SYMBOL, 16'hFFFF);
    spi_write(REVISION, 16'hFEFE);
    check_reset_values("after writes to read-only registers");

    // Unmapped addresses, including aliases of mapped ones
    spi_write(7'h09, 16'hFFFF);
    spi_write(7'h41, 16'h0003);
    spi_write(7'h42, 16'h00FF);
    spi_write(7'h13, 16'h5555);
    spi_write(7'h7D, 16'h3FFF);
    spi_expect(7'h09, 16'h0000, 16'hFFFF, "unmapped 0x09");
    spi_expect(7'h0F, 16'h0000, 16'hFFFF, "unmapped 0x0F");
    spi_expect(7'h40, 16'h0000, 16'hFFFF, "unmapped 0x40");
    spi_expect(7'h41, 16'h0000, 16'hFFFF, "unmapped 0x41");
    spi_expect(7'h44, 16'h0000, 16'hFFFF, "unmapped 0x44");
    spi_expect(7'h48, 16'h0000, 16'hFFFF, "unmapped 0x48");
    spi_expect(7'h7F, 16'h0000, 16'hFFFF, "unmapped 0x7F");
    check_reset_values("after writes to unmapped addresses");

    // Aborted and overlong frames
    u_spi.transfer(1'b1, LOADING, 16'h1234, 5, data);
    spi_write(LOADING, 16'h0ABC);
    spi_expect(LOADING, 16'h0ABC, 16'hFFFF, "good write after a frame aborted after 5 edges");
    u_spi.transfer(1'b1, LOADING, 16'h5555, 31, data);
    spi_expect(LOADING, 16'h0ABC, 16'hFFFF, "write aborted after 31 edges");
    u_spi.transfer(1'b0, ID, 16'h0000, 20, data);
    spi_expect(ID, 16'h4B42, 16'hFFFF, "read after a read aborted after 20 edges");
    u_spi.transfer(1'b1, TRACKING, 16'h0077, 5, data);
    spi_expect(TRACKING, 16'h0043, 16'hFFFF, "read after a write aborted after 5 edges");
    u_spi.transfer(1'b1, LOADING, 16'h1234, 40, data);
    spi_expect(LOADING, 16'h1234, 16'hFFFF, "write with 8 edges after the 32nd");
    u_spi.transfer(1'b0, ID, 16'h0000, 40, data);
    if (data !== 16'h4B42) fail($sformatf("read of ID with 8 edges after the 32nd gave 0x%04h", data));
    spi_write(LOADING, 16'h0100);

    // Frames on wrong beats of tuners 0 and 2 in the start-up PRS, then every
    // tuner stops, so all four drop out.
    start_random(3, 16, 0);
    wait_io(4 * 50 + 2);
    inject_frame = 4'b0101;
    wait_io(8 * 4);
    stop_traffic();
    wait_io(200);
    spi_expect(STATUS, 16'h0F50, 16'hFFFF, "sync loss on tuners 0 and 2, then every branch out");
    wait_core(120);
    if (irq !== 1'b0) fail("irq high with IRQ_MASK clear");
    spi_write(IRQ_MASK, 16'h0040);
    wait_irq(1'b1, "irq from sync loss of tuner 2");
    spi_write(STATUS, 16'h0010);
    spi_expect(STATUS, 16'h0F40, 16'hFFFF, "W1C of bit 4 only");
    if (irq !== 1'b1) fail("irq fell while its bit stayed set");
    spi_write(STATUS, 16'h0040);
    spi_expect(STATUS, 16'h0F00, 16'hFFFF, "W1C of bit 6");
    wait_irq(1'b0, "irq after W1C");
    spi_write(IRQ_MASK, 16'h0100);
    wait_irq(1'b1, "irq from dropout of tuner 0 after the mask write");
    spi_write(IRQ_MASK, 16'h0000);
    wait_irq(1'b0, "irq after the mask write");
    clear_status();
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "STATUS after W1C of all bits");

    // No branch enabled
    reset_chip();
    segment = u_monitor.count;
    spi_write(CONTROL, 16'h0000);
    start_random(3, 16, 0);
    wait_io(BURST_BEATS / 8);
    spi_expect(SYMBOL, 16'h0000, 16'hFFFF, "SYMBOL with every branch disabled");
    stop_traffic();
    wait_io(100);
    if (u_monitor.count != segment) fail("output with every branch disabled");
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "STATUS with every branch disabled");

    // SYMBOL in the start-up PRS with branch 2 disabled
    reset_chip();
    spi_write(CONTROL, 16'h00B0);
    start_random(3, 16, 0);
    wait_io(BURST_BEATS / 8);
    spi_expect(SYMBOL, 16'h1B01, 16'hFFFF, "SYMBOL in the start-up PRS with branch 2 disabled");
    stop_traffic();
  endtask

  // RUN: SKEW AND OVERFLOW
  // After an overflow on every enabled branch the chip must return to start-up
  // by the time it has worked through a full buffer, and SYMBOL then reads 0.
  task automatic expect_startup(input string what);
    logic [15:0] data;
    longint      limit;
    limit = core_cycle + BACKLOG_CORE_CYCLES;
    do spi_read(SYMBOL, data); while (data !== 16'h0000 && core_cycle < limit);
    if (data !== 16'h0000) fail($sformatf("%s: SYMBOL read 0x%04h, not back in start-up", what, data));
  endtask

  // Every branch overflows in the start-up PRS of a new frame. clk_core is
  // paused until every buffer is full and a carrier has been lost, and then
  // runs only inside the I/O cycles that carry beat `beat` of a carrier. The
  // first read after the loss then returns buffer room on a beat that moves
  // with `beat`, so four calls place it once on the last beat of a carrier,
  // where the lost marker and the next word meet.
  task automatic overflow_on_beat(input int beat);
    string what;
    what = $sformatf("overflow with clk_core on beat %0d", beat);

    // New frame on every tuner, which the ports take as a sync loss
    @(posedge clk_io);
    random_position = 0;
    random_symbol = 0;
    wait_io(48);
    spi_expect(SYMBOL, 16'h1F01, 16'hFFFF, {what, ": SYMBOL in the start-up PRS"});
    clear_status();

    core_paused = 1'b1;
    wait_io(4 * 260);                         // 256 carriers fill a buffer

    // Core edges fall 2 ns or more after and 6 ns or more before a clk_io edge, so
    // the read pointer synchronisers take each change on a known edge.
    repeat (24) begin
      @(posedge clk_io);
      while (random_position % 4 != beat) @(posedge clk_io);
      #2.0;
      core_paused = 1'b0;
      #(IO_PERIOD_NS - 8.0);
      core_paused = 1'b1;
    end
    core_paused = 1'b0;

    expect_startup(what);
    spi_expect(STATUS, STATUS_OVERFLOW | STATUS_DROPOUT, STATUS_OVERFLOW | STATUS_DROPOUT, {what, ": status"});
  endtask

  task automatic run_skew_overflow();
    longint longest;
    int cleared;
    int recovered;
    int waited;

    run_case("skew", 16'h0000);

    // Branch 3 disabled, so its port never overflows. The lanes take 16 slow
    // cycles a carrier, far more than the tuners' 4 I/O cycles.
    clear_status();
    spi_write(CONTROL, 16'h0070);
    spi_write(IRQ_MASK, STATUS_OVERFLOW);
    wait_core(16);
    if (irq !== 1'b0) fail("overflow: irq high before traffic");
    core_period_ns = SLOW_CORE_PERIOD_NS;
    start_random(3, 0, 0);
    while (irq !== 1'b1 && random_bursts_done < 2) @(posedge clk_io);
    if (irq !== 1'b1) fail("overflow: no irq in two bursts with clk_core at 30 ns");
    if (spi_sck !== 1'b0 || spi_cs_n !== 1'b1) fail("overflow: SPI not idle while irq was watched");

    // The tuners keep sending, so the ports see beats after the overflow.
    wait_io(600);
    core_period_ns = nominal_core_period_ns;
    wait_core(64);
    spi_expect(STATUS, 16'h0007, STATUS_OVERFLOW | STATUS_SYNC_LOSS | 16'h0800 | STATUS_BIST_DONE | STATUS_BIST_FAIL,
               "overflow status with branch 3 disabled");
    clear_status();
    wait_irq(1'b0, "overflow cleared");

    expect_startup("overflow with branch 3 disabled");

    // Structured overflow on all four branches. The tuners change to frames of
    // one PRS, which is allowed at any count.
    spi_write(CONTROL, 16'h00F0);
    random_symbols_per_frame = 1;
    for (int beat = 0; beat < 4; beat++) overflow_on_beat(beat);
    spi_write(CONTROL, 16'h0070);
    clear_status();
    wait_irq(1'b0, "structured overflow cleared");

    // The ports ignore the rest of the burst and the core has nothing to do, so
    // clk_core is paused until just before the next burst to save simulation time.
    core_paused = 1'b1;
    while (random_position < BURST_BEATS - 8) @(posedge clk_io);
    core_paused = 1'b0;

    // Recovery at the specified clk_core: from the first combined PRS on, a whole frame with no gap and no new status
    cleared = u_monitor.count;
    recovered = -1;
    waited = 0;
    while (recovered < 0 && waited < 4 * BURST_BEATS) begin
      @(posedge clk_io);
      waited++;
      for (int i = cleared; i < u_monitor.count; i++) begin
        if (u_monitor.word[i][29]) begin
          recovered = i;
          break;
        end
      end
      if (u_monitor.count > cleared) cleared = u_monitor.count - 1;
    end
    if (recovered < 0) begin
      fail("overflow recovery: no combined PRS within four bursts at the specified clk_core");
      stop_traffic();
      return;
    end
    $display("overflow recovery: combined PRS at I/O cycle %0d, burst %0d, symbol %0d", u_monitor.word_cycle[recovered],
             random_bursts_done, random_symbol);
    clear_status();

    // The output lags its input by less than a burst, so the tuners are still in
    // the recovery PRS.
    random_bursts_left = 1;
    wait_source_idle();
    wait_carriers(recovered, CARRIERS, BURST_BEATS + 400);
    wait_io(400);
    if (u_monitor.count - recovered != CARRIERS) begin
      fail($sformatf("overflow recovery: %0d carriers from the first combined PRS, expected %0d",
                     u_monitor.count - recovered, CARRIERS));
    end else begin
      check_symbols(recovered, 1, CARRIERS, 1'b1, "overflow recovery", longest);
    end
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "no new status after the overflow recovery");
    if (irq !== 1'b0) fail("overflow recovery: irq high");
  endtask

  // HELD CARRIER 0
  // Frames of three symbols with a 300-cycle gap. Tuner 3 runs 100 cycles late
  // and skips symbol 2 of the start-up frame. In symbol 2 of the next frame
  // tuners 1 and 2 start 224 carriers late, inside a 1,000-cycle gap, and tuner
  // 3 sends frame at carrier 100. In symbol 3 tuner 0 runs 20 cycles late, so
  // that tuners 1 and 2 surely rejoin, and sends frame at carrier 1,450. Every
  // branch that is out must rejoin at the next frame, and no port may overflow.
  task automatic run_held_first_carriers();
    int segment;

    reset_chip();
    segment = u_monitor.count;
    clear_edits();
    add_edit(EDIT_LAG, 4'b1000, -1, 100);
    add_edit(EDIT_SKIP, 4'b1000, 1, 0);
    add_edit(EDIT_LAG, 4'b0010, 4, 4 * 224);
    add_edit(EDIT_LAG, 4'b0100, 4, 4 * 224 + 1);
    add_edit(EDIT_FRAME, 4'b1000, 4, 4 * 100 + 2);
    add_edit(EDIT_LAG, 4'b0001, 5, 20);
    add_edit(EDIT_FRAME, 4'b0001, 5, 4 * 1450 + 1);
    u_monitor.prs_excused = 1;                // tuner 3 rejoins on the first combined PRS
    start_random(3, 300, 0);

    // Tuner 3 after its skipped burst
    wait_burst(2, BURST_BEATS + 150);
    spi_expect(STATUS, 16'h0800, 16'hFFFF, "held carrier 0: tuner 3 skipped symbol 2 and runs 100 cycles late");
    clear_status();

    // Tuners 1 and 2 late, tuner 0 starting a frame early in the symbol
    wait_burst(4, 0);
    random_gap = 1000;
    wait_burst(4, BURST_BEATS + 950);
    spi_expect(STATUS, 16'h0E80, 16'hFFFF,
               "held carrier 0: tuners 1 and 2 start symbol 2 896 and 897 cycles late, tuner 3 sends frame at carrier 100");
    clear_status();
    wait_burst(5, 0);
    random_gap = 300;

    // Frame late in the last symbol of the frame. Whether the stray carriers of
    // tuner 0 enter the next PRS is not defined, so that PRS is not judged.
    wait_burst(6, 0);
    u_monitor.prs_loaded = 1'b0;
    wait_burst(6, 4 * 300);
    spi_expect(STATUS, 16'h0110, 16'hFFFF, "held carrier 0: tuner 0 sends frame at carrier 1450 of symbol 3");
    stop_traffic();
    clear_edits();
    wait_io(100);
    u_monitor.prs_loaded = 1'b1;
    check_frames(segment, 3, 3, "held carrier 0");
    if (u_monitor.prs_excused != 0) fail("held carrier 0: no output for the PRS on which tuner 3 rejoins");
  endtask

  // RUN: SYNC LOSS AND TAIL LOSS
  // While the second PRS is combined, every tuner sends frame on beat 2 of a
  // carrier and starts a new frame there. All branches are then out in mid-symbol,
  // so the chip cuts the symbol, takes the new PRS as start-up and sends the next PRS.
  task automatic run_sync_loss();
    int     segment;
    int     cut;
    int     resumed;
    longint resync_frame;
    longint longest;

    reset_chip();
    segment = u_monitor.count;
    start_random(1, 0, 0);
    wait_carriers(segment, 100, 3 * BURST_BEATS);
    while (random_position % 4 != 2) @(posedge clk_io);
    random_position = 0;
    random_symbol = 0;
    random_bursts_left = 2;
    wait_io(1);
    #(2 * INPUT_DELAY_NS);
    resync_frame = frame_log[frame_count - 1];
    wait_source_idle();
    wait_carriers(segment, CARRIERS + 100, 2000);
    wait_io(400);

    check_output_start(segment, reset_release_cycle, "sync_loss before the resync");
    cut = 1;
    while (segment + cut < u_monitor.count && !u_monitor.word[segment + cut][29]) cut++;
    if (cut >= CARRIERS) fail($sformatf("sync_loss: %0d carriers of the cut symbol sent", cut));
    resumed = segment + cut;
    check_output_start(resumed, resync_frame - 1, "sync_loss after the resync");
    check_symbols(resumed, 1, CARRIERS, 1'b1, "sync_loss after the resync", longest);
    if (u_monitor.count - resumed != CARRIERS) begin
      fail($sformatf("sync_loss: %0d carriers after the resync, expected %0d", u_monitor.count - resumed, CARRIERS));
    end
    spi_expect(STATUS, STATUS_SYNC_LOSS | STATUS_DROPOUT, 16'hFFFF, "sync_loss then dropout on every branch");

    // A frame of 76 symbols and one more burst without frame. The start-up
    // frame sends nothing, and the 77th burst is ignored with a sync loss on
    // every branch.
    reset_chip();
    segment = u_monitor.count;
    random_quiet = 1'b1;
    start_random(77, 0, 77);
    wait_io(BURST_BEATS / 8);
    spi_expect(SYMBOL, 16'h1F01, 16'hFFFF, "SYMBOL in the start-up PRS");

    // Symbols 2 to 74 run with every branch disabled and clk_core slowed far
    // below the drain rate, which saves most of the run time. The disabled
    // branches then overflow in every symbol, and the ports must keep their
    // symbol count through it. The period is restored in the middle of symbol
    // 74, so the buffers are empty again from carrier 0 of symbol 75 on.
    spi_write(CONTROL, 16'h0000);
    spi_expect(SYMBOL, 16'h0000, 16'hFFFF, "SYMBOL after every branch was disabled");
    core_period_ns = IDLE_CORE_PERIOD_NS;
    while (random_bursts_done < 73) @(posedge clk_io);
    wait_io(BURST_BEATS / 2);
    core_period_ns = nominal_core_period_ns;
    while (random_bursts_done < 74) @(posedge clk_io);
    wait_io(16);
    spi_expect(STATUS, 16'h0000, 16'hFFFF & ~STATUS_OVERFLOW, "STATUS after the slowed symbols");
    clear_status();
    spi_write(CONTROL, 16'h00F0);
    while (random_bursts_done < 75) @(posedge clk_io);
    wait_io(BURST_BEATS / 2);
    spi_expect(SYMBOL, 16'h0000, 16'hFFFF, "SYMBOL in symbol 76 with no PRS since the branches were enabled");
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "STATUS in symbol 76");

    // The ports take nothing from the 77th burst, so clk_core is slowed again
    // through it. A port that took the burst would overflow.
    while (random_bursts_done < 76) @(posedge clk_io);
    core_period_ns = IDLE_CORE_PERIOD_NS;
    wait_source_idle();
    core_period_ns = nominal_core_period_ns;
    wait_io(100);
    spi_expect(STATUS, STATUS_SYNC_LOSS, STATUS_SYNC_LOSS | STATUS_OVERFLOW | STATUS_BIST_DONE | STATUS_BIST_FAIL,
               "sync_loss for a burst without frame after l = 76");
    if (u_monitor.count != segment) fail($sformatf("%0d carriers sent in a start-up frame", u_monitor.count - segment));
    random_quiet = 1'b0;

    run_case("tail_loss", STATUS_DROPOUT);
  endtask

  // PRS FAULTS AND A CUT SYMBOL
  // Frames of one PRS with a 300-cycle gap, one fault in each:
  //   1  tuner 2 sends its PRS without frame
  //   2  clean, so every branch is back
  //   3  tuner 1 sends frame again on beat 2
  //   4  tuner 3 stops after beat 0, then a 1,300-cycle gap to empty the port
  //   5  a data symbol that every tuner stops at beat 13
  // A branch dropped at a PRS start erases subband 0 of that PRS, whose values
  // the monitor therefore skips.
  localparam int PORT_LATENCY = 24;           // port idle: carrier complete to its first beat

  // Monitor index of the first carrier with dec_frame after I/O cycle `after`, -1 for none
  function automatic int framed_after(input int segment, input longint after);
    for (int i = segment; i < u_monitor.count; i++) begin
      if (u_monitor.word_cycle[i] > after && u_monitor.word[i][29]) return i;
    end
    return -1;
  endfunction

  task automatic run_prs_faults();
    int     segment;
    int     prs;
    int     cut;
    longint complete;
    longint limit;

    reset_chip();
    segment = u_monitor.count;
    u_monitor.prs_unjudged = 16;
    clear_edits();
    add_edit(EDIT_NO_FRAME, 4'b0100, 1, 0);
    add_edit(EDIT_FRAME, 4'b0010, 3, 2);
    add_edit(EDIT_STOP, 4'b1000, 4, 1);
    add_edit(EDIT_STOP, 4'b1111, 5, 13);
    start_random(1, 300, 0);

    // PRS without frame on tuner 2
    wait_burst(1, BURST_BEATS + 100);
    spi_expect(STATUS, 16'h0400, 16'hFFFF, "PRS faults: tuner 2 sends its PRS without frame");
    clear_status();

    // Clean PRS, reference for the port latency
    wait_burst(2, BURST_BEATS + 100);
    prs = framed_after(segment, burst_cycle[2]);
    if (prs >= 0) begin
      $display("PRS faults: clean PRS leaves %0d I/O cycles after its carrier 3", u_monitor.word_cycle[prs] - burst_cycle[2] - 16);
    end
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "PRS faults: clean PRS after tuner 2 lost count");

    // Frame again on beat 2 of tuner 1. Branch 2, which only renewed its
    // estimate on the clean PRS, is combined again on this one.
    wait_burst(3, 0);
    u_monitor.prs_excused = 1;
    wait_burst(3, BURST_BEATS + 100);
    prs = framed_after(segment, burst_cycle[3]);
    if (prs < 0 || u_monitor.count < prs + 16) begin
      fail("PRS faults: no output for the PRS with frame again on beat 2 of tuner 1");
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (u_monitor.word[prs + k][3:0] != 4'd0) begin
          fail($sformatf("PRS faults: tuner 1 sends frame again on beat 2, PRS carrier %0d has reliability %0d, not erased",
                         k, u_monitor.word[prs + k][3:0]));
          break;
        end
      end
    end
    spi_expect(STATUS, 16'h0220, 16'hFFFF, "PRS faults: tuner 1 sends frame again on beat 2");
    clear_status();

    // Tuner 3 lost within carrier 0
    wait_burst(4, 0);
    random_symbols_per_frame = 2;
    random_gap = 1300;
    wait_burst(4, BURST_BEATS + 100);
    prs = framed_after(segment, burst_cycle[4]);
    complete = burst_cycle[4] + 16;
    if (prs < 0) begin
      fail("PRS faults: no output for the PRS in which tuner 3 stops after beat 0");
    end else if (u_monitor.word_cycle[prs] > complete + PORT_LATENCY) begin
      fail($sformatf("PRS faults: tuner 3 stops after beat 0, PRS leaves %0d I/O cycles after its carrier 3, expected %0d at most",
                     u_monitor.word_cycle[prs] - complete, PORT_LATENCY));
    end
    spi_expect(STATUS, 16'h0800, 16'hFFFF, "PRS faults: tuner 3 stops after beat 0 of its PRS");
    clear_status();

    // The chip learns of the cut only from the lost markers behind the carriers,
    // so twice the port latency is allowed from the first missing beat.
    wait_burst(5, 1);
    limit = burst_cycle[5] + 14 + 2 * PORT_LATENCY;
    while (io_cycle < limit + 16) @(posedge clk_io);
    stop_traffic();
    clear_edits();
    wait_io(200);
    cut = u_monitor.count;
    while (cut > segment && u_monitor.word_cycle[cut - 1] > burst_cycle[5]) cut--;
    if (u_monitor.count - cut != 3) begin
      fail($sformatf("PRS faults: %0d carriers of the symbol cut at beat 13, expected 3", u_monitor.count - cut));
    end
    for (int k = 0; k < 3 && cut + k < u_monitor.count; k++) begin
      if (u_monitor.word_cycle[cut + k] > limit + 4 * k || u_monitor.word[cut + k][29]) begin
        fail($sformatf("PRS faults: cut symbol carrier %0d at I/O cycle %0d, dec_frame %0b, expected by %0d",
                       k, u_monitor.word_cycle[cut + k], u_monitor.word[cut + k][29], limit + 4 * k));
      end
    end
    spi_expect(STATUS, 16'h0700, 16'hFFFF, "PRS faults: every tuner stops at beat 13");
    check_frames(segment, 4, 1, "PRS faults");
    if (u_monitor.prs_excused != 0) fail("PRS faults: no output for the PRS on which branch 2 is combined again");
    u_monitor.prs_unjudged = 0;
  endtask

  // STRAY FRAMES IN A DATA SYMBOL
  // A start-up PRS, then frames of four symbols. In symbol 2 of the first
  // combined frame some tuners send frame late in their burst, which their
  // ports take as a short PRS, and another may drop valid. The stray PRS
  // carrier 0 is held by a branch that is out, so it must not decide the start
  // of symbol 3 or drop the branches that are still active.
  localparam int STRAY_BURSTS = 7;             // start-up PRS, l = 1 to 4, then l = 1 and 2
  localparam int STRAY_SYMBOLS = STRAY_BURSTS - 1;

  // Carriers per symbol at the decoder, F for dec_frame on the first. A symbol
  // ends at dec_frame, at a pause or after 1,536 carriers.
  function automatic string decoder_symbols(input int segment);
    string text;
    int    length;
    text = "";
    length = 0;
    for (int i = segment; i < u_monitor.count; i++) begin
      if (length > 0 && (length == CARRIERS || u_monitor.word[i][29] ||
                         u_monitor.word_cycle[i] != u_monitor.word_cycle[i - 1] + 4)) begin
        text = {text, $sformatf("%0d ", length)};
        length = 0;
      end
      if (length == 0 && u_monitor.word[i][29]) text = {text, "F"};
      length++;
    end
    if (length > 0) text = {text, $sformatf("%0d", length)};
    return text;
  endfunction

  // The edits for symbol 2 are set by the caller. `out` holds the branches
  // that are out for symbols 3 and 4.
  task automatic play_stray(input string what, input int gap, input logic [3:0] out, input logic [15:0] expected_status);
    int    segment;
    string expected;
    string seen;

    reset_chip();
    segment = u_monitor.count;
    start_random(1, gap, STRAY_BURSTS);

    // The start-up frame is a lone PRS, so symbol 2 is burst 2.
    wait_burst(1, 0);
    random_symbols_per_frame = 4;

    // SYMBOL a quarter into each combined burst, STATUS once symbol 3 runs
    for (int burst = 1; burst < STRAY_BURSTS; burst++) begin
      logic [6:0] symbol;
      logic [3:0] active;
      symbol = 7'((burst - 1) % 4 + 1);
      active = symbol > 2 ? ~out : 4'b1111;
      wait_burst(burst, BURST_BEATS / 4);
      spi_expect(SYMBOL, {3'b000, 1'b1, active, 1'b0, symbol}, 16'hFFFF,
                 $sformatf("%s: SYMBOL in burst %0d, l = %0d", what, burst, symbol));
      if (burst == 3) spi_expect(STATUS, expected_status, 16'hFFFF, {what, ": STATUS in symbol 3"});

      // The next PRS is combined from the branches that stayed in. With one
      // branch of random carriers nothing offsets a carrier near zero, and
      // such carriers came out up to 10 LSB from p, so that PRS is held to the
      // case tolerance.
      if (burst == 3 && $countones(~out) == 1) u_monitor.prs_tolerance = CASE_PRS_TOLERANCE;
    end
    wait_source_idle();
    wait_carriers(segment, STRAY_SYMBOLS * CARRIERS, BURST_BEATS + 400);
    wait_io(400);

    expected = "";
    for (int s = 0; s < STRAY_SYMBOLS; s++) begin
      expected = {expected, s % 4 == 0 ? "F" : "", $sformatf("%0d", CARRIERS), s < STRAY_SYMBOLS - 1 ? " " : ""};
    end
    seen = decoder_symbols(segment);
    if (seen != expected) begin
      fail($sformatf("%s: %0d carriers at the decoder, per symbol %s, expected %s", what, u_monitor.count - segment,
                     seen, expected));
    end
    spi_expect(STATUS, expected_status, 16'hFFFF, {what, ": STATUS after l = 2 of the next frame"});
    clear_edits();
  endtask

  // Tuner 3 sends frame on beat 3 of carrier 1,298, a PRS of 238 carriers at
  // its port. With back-to-back bursts that PRS runs on into symbol 3, so the
  // port holds 224 carriers or more when symbol 3 starts.
  task automatic run_stray_frame();
    clear_edits();
    add_edit(EDIT_FRAME, 4'b1000, 2, 4 * 1298 + 3);
    play_stray("stray frame on tuner 3", 0, 4'b1000, 16'h0880);
  endtask

  // Tuners 0 and 1 send frame on beat 0 of carrier 1,472 and tuner 2 stops
  // within carrier 700. Only tuner 3 delivers carrier 0 of symbol 3, and the
  // two stray PRS carrier 0 words would outvote it.
  task automatic run_stray_majority();
    clear_edits();
    add_edit(EDIT_FRAME, 4'b0011, 2, 4 * 1472);
    add_edit(EDIT_STOP, 4'b0100, 2, 4 * 700 + 2);
    play_stray("stray frames on tuners 0 and 1, tuner 2 lost", 300, 4'b0111, 16'h0730);
  endtask

  // PORT COUNT 32 AHEAD, THEN A SKEW DROP AND A SYNC LOSS
  // Frames of 32 symbols from a start-up PRS. Bursts 1 to 31 run with every
  // branch disabled and clk_core slowed, as in the frame of 76 symbols. At burst
  // 32 tuners 0, 2 and 3 start a frame of four and tuner 1 sends no frame, so
  // its port runs on at l = 33 and the chip starts up without branch 1. The
  // buffer word keeps five bits of l, in which tuner 1's l = 34 to 36 read as the
  // chip's l = 2 to 4, but branch 1 must stay out until the PRS.
  //
  // In l = 3 tuner 2 starts 894 cycles late. Its carrier 0 arrives just before
  // the others hold 224 carriers, and the 224 rule drops it a few carriers into
  // the symbol. Its port then begins a stray PRS of 235 carriers at carrier
  // 1,300, which passes 224 carriers in the buffer during a 1,200-cycle gap.
  // After that sync loss branch 2 is out, so l = 4 must start from branches 0
  // and 3 at once, and every branch rejoins at the PRS of burst 36.
  localparam int ALIAS_BURSTS = 38;            // l = 1 to 32, 1 to 4, then 1 and 2

  task automatic run_count_alias();
    int    segment;
    string seen;
    string alias_what;
    string skew_what;
    string rejoin_what;

    alias_what = "tuner 1 at l + 32";
    skew_what = "tuner 2 dropped by skew, then sync loss";
    rejoin_what = "every branch back at burst 36";
    reset_chip();
    segment = u_monitor.count;
    clear_edits();
    start_random(32, 0, ALIAS_BURSTS);
    wait_io(BURST_BEATS / 8);
    spi_expect(SYMBOL, 16'h1F01, 16'hFFFF, {alias_what, ": SYMBOL in the first start-up PRS"});

    // Bursts 1 to 30 idle
    spi_write(CONTROL, 16'h0000);
    random_quiet = 1'b1;
    core_period_ns = IDLE_CORE_PERIOD_NS;
    wait_burst(30, BURST_BEATS / 2);
    core_period_ns = nominal_core_period_ns;
    random_quiet = 1'b0;
    wait_burst(31, 16);
    spi_expect(STATUS, 16'h0000, 16'hFFFF & ~STATUS_OVERFLOW, {alias_what, ": STATUS after the slowed symbols"});
    clear_status();
    spi_write(CONTROL, 16'h00F0);
    add_edit(EDIT_NO_FRAME, 4'b0010, 32, 0);
    add_edit(EDIT_LAG, 4'b0100, 34, 894);
    add_edit(EDIT_FRAME, 4'b0100, 34, 4 * 1300 + 1);
    wait_burst(31, BURST_BEATS / 2);
    spi_expect(SYMBOL, 16'h0000, 16'hFFFF, {alias_what, ": SYMBOL in l = 32, no PRS since enabling"});

    // Start-up without tuner 1
    wait_burst(32, 0);
    random_symbols_per_frame = 4;
    wait_burst(32, BURST_BEATS / 4);
    spi_expect(SYMBOL, 16'h1D01, 16'hFFFF, {alias_what, ": SYMBOL in the start-up PRS, tuner 1 at l = 33"});
    spi_expect(STATUS, 16'h0200, 16'hFFFF, {alias_what, ": STATUS in the start-up PRS"});

    wait_burst(33, BURST_BEATS / 4);
    spi_expect(SYMBOL, 16'h1D02, 16'hFFFF, {alias_what, ": SYMBOL in l = 2, tuner 1 at l = 34"});
    spi_expect(STATUS, 16'h0200, 16'hFFFF, {alias_what, ": STATUS in l = 2"});
    clear_status();

    // Branch 1's bit is judged apart from the others in l = 3 and 4, so that
    // each rule fails only its own checks.
    wait_burst(34, 0);
    random_gap = 1200;
    wait_burst(34, BURST_BEATS / 4);
    spi_expect(SYMBOL, 16'h1903, 16'h0200, {alias_what, ": SYMBOL in l = 3, tuner 1 at l = 35"});
    spi_expect(SYMBOL, 16'h1903, 16'hFDFF, {skew_what, ": SYMBOL in l = 3, tuner 2 894 cycles late"});

    // A read 32 carriers into burst 35 sees l = 4 only if it started without a wait.
    wait_burst(35, 0);
    random_gap = 0;
    wait_burst(35, 4 * 32);
    spi_expect(SYMBOL, 16'h1904, 16'hFDFF, {skew_what, ": SYMBOL at carrier 32 of l = 4"});
    spi_expect(SYMBOL, 16'h1904, 16'h0200, {alias_what, ": SYMBOL in l = 4, tuner 1 at l = 36"});
    spi_expect(STATUS, 16'h0440, 16'hFFFF, {skew_what, ": STATUS in l = 4"});
    clear_status();

    // Branch 1 is combined on this PRS with an empty covariance row.
    u_monitor.prs_excused = 1;
    wait_burst(36, BURST_BEATS / 4);
    spi_expect(SYMBOL, 16'h1F01, 16'hFFFF, {rejoin_what, ": SYMBOL on the PRS"});
    wait_burst(37, BURST_BEATS / 4);
    spi_expect(SYMBOL, 16'h1F02, 16'hFFFF, {rejoin_what, ": SYMBOL in l = 2"});
    wait_source_idle();
    wait_carriers(segment, 2 * CARRIERS, BURST_BEATS + 400);
    wait_io(400);

    seen = decoder_symbols(segment);
    if (seen != $sformatf("F%0d %0d", CARRIERS, CARRIERS)) begin
      fail($sformatf("%s: %0d carriers at the decoder, per symbol %s, expected the PRS and l = 2", rejoin_what,
                     u_monitor.count - segment, seen));
    end
    spi_expect(STATUS, 16'h0000, 16'hFFFF, {rejoin_what, ": STATUS after l = 2"});
    if (u_monitor.prs_excused != 0) fail({rejoin_what, ": no output for the PRS"});
    u_monitor.prs_excused = 0;
    clear_edits();
  endtask

  // BRANCH ENABLED AGAIN BEHIND ITS LAGGING TUNER
  // A start-up PRS, then frames of four symbols with a 1,200-cycle gap, in which
  // one tuner starts every burst 144 or 190 carriers after the other three. Its
  // branch is disabled in l = 2 and enabled again about 140 cycles into l = 3,
  // after l = 3 has started from the other branches and before that tuner's
  // carrier 0. Its carriers of l = 3 are discarded, it is waited for at l = 4
  // and combined from there, and no status is set. The lag moves to tuner 3
  // at the second frame's PRS.
  localparam int LAG_BURSTS = 11;              // start-up PRS, two frames of four, then the PRS and l = 2
  localparam int LAG_GAP = 1200;

  task automatic run_enable_lag();
    int    segment;
    int    tuner [2];
    int    carriers_late [2];
    string expected;
    string seen;

    tuner = '{1, 3};
    carriers_late = '{144, 190};
    reset_chip();
    segment = u_monitor.count;
    clear_edits();
    for (int burst = 0; burst < LAG_BURSTS; burst++) begin
      int frame;
      frame = burst < 5 ? 0 : 1;
      add_edit(EDIT_LAG, 4'b0001 << tuner[frame], burst, 4 * carriers_late[frame]);
    end
    start_random(1, LAG_GAP, LAG_BURSTS);

    wait_burst(1, 0);
    random_symbols_per_frame = 4;

    for (int repetition = 0; repetition < 2; repetition++) begin
      int         prs;                        // burst of the frame's PRS
      logic [3:0] others;
      string      what;
      prs = 1 + 4 * repetition;
      others = ~(4'b0001 << tuner[repetition]);
      what = $sformatf("repetition %0d, tuner %0d %0d carriers late", repetition, tuner[repetition],
                       carriers_late[repetition]);

      // Disabled in l = 2
      wait_burst(prs + 1, 3000);
      spi_write(CONTROL, {8'h00, others, 4'h0});

      // Enabled again once l = 3 runs
      wait_burst(prs + 2, 101);
      spi_write(CONTROL, 16'h00F0);
      wait_burst(prs + 2, 2000);
      spi_expect(SYMBOL, {3'b000, 1'b1, others, 1'b0, 7'd3}, 16'hFFFF, {what, ": SYMBOL in l = 3"});
      spi_expect(STATUS, 16'h0000, 16'hFFFF, {what, ": STATUS in l = 3"});

      wait_burst(prs + 3, 2000);
      spi_expect(SYMBOL, 16'h1F04, 16'hFFFF, {what, ": SYMBOL in l = 4"});
      wait_burst(prs + 4, BURST_BEATS / 4);
      spi_expect(STATUS, 16'h0000, 16'hFFFF, {what, ": STATUS after l = 4"});
      clear_status();
    end
    wait_source_idle();
    wait_carriers(segment, (LAG_BURSTS - 1) * CARRIERS, BURST_BEATS + 400);
    wait_io(400);

    expected = "";
    for (int s = 0; s < LAG_BURSTS - 1; s++) begin
      expected = {expected, s % 4 == 0 ? "F" : "", $sformatf("%0d", CARRIERS), s < LAG_BURSTS - 2 ? " " : ""};
    end
    seen = decoder_symbols(segment);
    if (seen != expected) begin
      fail($sformatf("branch enabled behind its lagging tuner: %0d carriers at the decoder, per symbol %s, expected %s",
                     u_monitor.count - segment, seen, expected));
    end
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "branch enabled behind its lagging tuner: STATUS after the last l = 2");
    clear_edits();
  endtask

  // LOST MARKER FROM A BRANCH ENABLED AGAIN
  // The segment above, with the lagging tuner's port lost late in its own l = 3.
  // In the first frame tuner 2 runs 150 carriers late and drops valid from beat
  // 2 of its carrier 836 to the end of the burst. In the second tuner 0 runs 190
  // carriers late and sends frame on beat 2 of its carrier 1,297, which starts a
  // stray PRS of 238 carriers. The lost marker puts the branch out, so l = 4
  // starts from the other three without a wait and no PRS takes its place. The
  // branch rejoins at the next frame. The branch loss is placed first, so that
  // a return to start-up after the stray PRS cannot hide it.
  task automatic run_enable_lag_loss();
    int          segment;
    int          tuner [2];
    int          carriers_late [2];
    string       loss [2];
    logic [15:0] loss_status [2];
    string       expected;
    string       seen;

    tuner = '{2, 0};
    carriers_late = '{150, 190};
    loss = '{"valid low from its carrier 836", "frame at its carrier 1297"};
    loss_status = '{16'h0000, 16'h0010};
    reset_chip();
    segment = u_monitor.count;
    clear_edits();
    for (int burst = 0; burst < LAG_BURSTS; burst++) begin
      int frame;
      frame = burst < 5 ? 0 : 1;
      add_edit(EDIT_LAG, 4'b0001 << tuner[frame], burst, 4 * carriers_late[frame]);
    end
    add_edit(EDIT_STOP, 4'b0100, 3, 4 * 836 + 2);
    add_edit(EDIT_FRAME, 4'b0001, 7, 4 * 1297 + 2);
    start_random(1, LAG_GAP, LAG_BURSTS);

    wait_burst(1, 0);
    random_symbols_per_frame = 4;

    for (int repetition = 0; repetition < 2; repetition++) begin
      int          prs;
      int          framed;
      int          first;
      longint      complete;
      logic [3:0]  others;
      logic [15:0] dropout;
      string       what;
      prs = 1 + 4 * repetition;
      others = ~(4'b0001 << tuner[repetition]);
      dropout = 16'h0100 << tuner[repetition];
      what = $sformatf("tuner %0d %0d carriers late, %s of l = 3", tuner[repetition], carriers_late[repetition],
                       loss[repetition]);

      // Every branch in l = 2
      wait_burst(prs + 1, BURST_BEATS / 4);
      spi_expect(SYMBOL, 16'h1F02, 16'hFFFF, {what, ": SYMBOL in l = 2"});

      // Disabled in l = 2, enabled again once l = 3 runs
      wait_burst(prs + 1, 3000);
      spi_write(CONTROL, {8'h00, others, 4'h0});
      wait_burst(prs + 2, 101);
      spi_write(CONTROL, 16'h00F0);
      wait_burst(prs + 2, 2000);
      spi_expect(SYMBOL, {3'b000, 1'b1, others, 1'b0, 7'd3}, 16'hFFFF, {what, ": SYMBOL in l = 3"});
      spi_expect(STATUS, 16'h0000, 16'hFFFF, {what, ": STATUS in l = 3"});

      // l = 4 from the other three without a wait. Its carrier 0 is carrier
      // 4,608 of the frame at the decoder, which a stray PRS would have taken.
      wait_burst(prs + 3, 2000);
      complete = burst_cycle[prs + 3] + 16;
      framed = framed_after(segment, burst_cycle[prs]);
      first = framed + 3 * CARRIERS;
      if (framed < 0 || first >= u_monitor.count) begin
        fail({what, ": no output for l = 4"});
      end else begin
        $display("%s: l = 4 leaves %0d I/O cycles after its carrier 3", what, u_monitor.word_cycle[first] - complete);
        if (u_monitor.word[first][29]) begin
          fail($sformatf("%s: carrier 4608 of the frame has dec_frame, at I/O cycle %0d", what,
                         u_monitor.word_cycle[first]));
        end
        if (u_monitor.word_cycle[first] < complete || u_monitor.word_cycle[first] > complete + PORT_LATENCY) begin
          fail($sformatf("%s: l = 4 leaves %0d I/O cycles after its carrier 3, expected 0 to %0d", what,
                         u_monitor.word_cycle[first] - complete, PORT_LATENCY));
        end
      end
      spi_expect(SYMBOL, {3'b000, 1'b1, others, 1'b0, 7'd4}, 16'hFFFF, {what, ": SYMBOL in l = 4"});

      wait_burst(prs + 4, BURST_BEATS / 4);
      spi_expect(STATUS, loss_status[repetition] << tuner[repetition], ~dropout, {what, ": STATUS after l = 4"});
      clear_status();
    end

    // Tuner 0 back in l = 2
    wait_burst(LAG_BURSTS - 1, BURST_BEATS / 4);
    spi_expect(SYMBOL, 16'h1F02, 16'hFFFF, "branch lost behind its lagging tuner: SYMBOL in the last l = 2");
    wait_source_idle();
    wait_carriers(segment, (LAG_BURSTS - 1) * CARRIERS, BURST_BEATS + 400);
    wait_io(400);

    expected = "";
    for (int s = 0; s < LAG_BURSTS - 1; s++) begin
      expected = {expected, s % 4 == 0 ? "F" : "", $sformatf("%0d", CARRIERS), s < LAG_BURSTS - 2 ? " " : ""};
    end
    seen = decoder_symbols(segment);
    if (seen != expected) begin
      fail($sformatf("branch lost behind its lagging tuner: %0d carriers at the decoder, per symbol %s, expected %s",
                     u_monitor.count - segment, seen, expected));
    end
    spi_expect(STATUS, 16'h0000, 16'hFFFF, "branch lost behind its lagging tuner: STATUS after the last l = 2");
    clear_edits();
  endtask

  // WATCHDOG AND DISPATCH
  real watchdog_ns;

  task automatic finish_run();
    u_monitor.summary();
    errors += u_spi.errors + u_monitor.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    #1.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %.0f us", watchdog_ns / 1000.0));
    finish_run();
  end

  initial begin
    errors = 0;
    io_cycle = 0;
    core_cycle = 0;
    core_paused = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_mode = 1'b0;
    scan_in = 4'b0000;
    for (int t = 0; t < 4; t++) tuner_beat[t] = 8'h00;
    source = SOURCE_IDLE;
    case_position = 0;
    case_start_cycle = 0;
    case_cycles = 0;
    case_carriers = 0;
    case_first_valid = 0;
    case_register_count = 0;
    case_write_count = 0;
    case_status_line = -1;
    case_has_early = 1'b0;
    random_position = 0;
    random_symbol = 0;
    random_symbols_per_frame = 1;
    random_gap = 0;
    random_bursts_left = 0;
    random_bursts_done = 0;
    random_quiet = 1'b0;
    inject_frame = 4'b0000;
    restart_cycle = -1;
    restart_source = SOURCE_CASE;
    frame_count = 0;
    edit_count = 0;
    reset_release_cycle = 0;
    reset_release_time = 0.0;
    cut_check_armed = 1'b0;
    watchdog_ns = 6.0e6;
    $timeformat(-6, 3, " us", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (test_name == "sync_loss") watchdog_ns = 45.0e6;
    if (test_name == "skew_overflow") watchdog_ns = 16.0e6;
    if (test_name == "covariance") watchdog_ns = 10.0e6;
    $display("run %s", test_name);

    // A falling edge, so that flops on a stopped clock see the reset too
    #2.0;
    rst_n = 1'b0;
    load_prs_phases("interferer");

    case (test_name)
      "workload":      run_workload();
      "interferer":    run_case("interferer", 16'h0000);
      "bist_pad":      run_bist_pad();
      "bist_spi":      run_bist_spi();
      "spi":           run_spi();
      "reset_chip":    run_reset(RESET_CHIP, "reset_chip");
      "reset_core":    run_reset(RESET_CORE, "reset_core");
      "reset_io": begin
        run_reset(RESET_IO, "reset_io");
        run_io_reset_repeats();
      end
      "silent_tuner":  run_case("silent_tuner", 16'h0800);
      "skew_overflow": begin
        run_skew_overflow();
        run_held_first_carriers();
        run_stray_majority();
        run_enable_lag();
        run_enable_lag_loss();
      end
      "sync_loss": begin
        run_sync_loss();
        run_prs_faults();
        run_stray_frame();
        run_count_alias();
      end
      "covariance":    run_covariance();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
