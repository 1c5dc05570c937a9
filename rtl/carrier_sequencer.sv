// Starts one carrier per lane slot once every branch that takes part holds it.
module carrier_sequencer #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,                // core_rst_n
  input  logic             core_fifo_rst_n,      // low while the buffers are held empty
  input  logic             fifo_stop,            // I/O reset seen, buffers emptied two cycles on
  input  logic [3:0]       cfg_branch_enable,

  // RECEIVE BUFFERS
  output logic [3:0]       buffer_read,
  input  logic [3:0][8:0]  buffer_level,
  input  logic [3:0][31:0] buffer_word,

  // LANE PIPELINE
  input  logic             slot_open,
  output logic             carrier_valid,
  output logic [47:0]      carrier_i,
  output logic [47:0]      carrier_q,
  output logic [3:0]       branch_active,
  output logic [3:0]       branch_estimate,
  output logic [10:0]      carrier_index,
  output logic [6:0]       symbol_index,
  output logic             estimates_only,
  input  logic             out_valid,
  input  logic [4:0]       output_level,
  output logic             output_write,         // out_valid less the start-up frame
  output logic             output_end,           // end marker behind the last carrier of a cut symbol

  // STATUS
  output logic [3:0]       dropout_event,
  output logic [3:0]       active_branches,
  output logic             running
);

  import kariba_pkg::*;

  localparam int SLOT = slot_interval(LANES);
  localparam int FLIGHT_LIMIT = (32 + SLOT - 1) / SLOT + 1;   // out_valid comes within 32 cycles of the slot
  localparam logic [10:0] LAST_CARRIER = 11'(CARRIERS - 1);
  localparam logic [6:0]  LAST_SYMBOL = 7'(SYMBOLS_PER_FRAME);
  localparam logic [8:0]  HIGH_LEVEL = 9'(DROP_LEVEL);
  localparam logic [8:0]  FULL_LEVEL = 9'(DROP_LEVEL + 24);
  localparam logic [5:0]  OUTPUT_DEPTH = 6'(OUTPUT_FIFO_DEPTH);

  // FIFO RESET AS DATA
  // The logic reads a flop copy of core_fifo_rst_n, cleared with it and set
  // one cycle after its release, so the synchroniser output drives only reset
  // pins and no data path starts at it.
  // fifo_stop clears it a cycle before an I/O reset empties the buffers, so no
  // check is in progress when the words go.
  logic fifo_running;

  always_ff @(posedge clk or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n) begin
      fifo_running <= 1'b0;
    end else begin
      fifo_running <= ~fifo_stop;
    end
  end

  // WORD FIELDS
  logic [3:0]      word_sos;
  logic [3:0]      word_prs;
  logic [3:0]      word_lost;
  logic [3:0][4:0] word_symbol;
  logic [3:0]      has_word;

  for (genvar b = 0; b < 4; b++) begin : g_word
    assign word_sos[b] = buffer_word[b][7];
    assign word_prs[b] = buffer_word[b][6];
    assign word_lost[b] = buffer_word[b][5];
    assign word_symbol[b] = buffer_word[b][4:0];
    assign has_word[b] = |buffer_level[b];
  end

  // PORT SYMBOL COUNT
  // The buffer word keeps only the low five bits of the port's l, so a count 32 or 64 apart would agree. Each
  // branch's last l is kept in full from the words read, and a word's l is that count moved on to its five bits.
  logic [3:0][6:0] port_symbol;
  logic [3:0][6:0] word_full;
  logic [3:0]      word_read;

  for (genvar b = 0; b < 4; b++) begin : g_full_index
    assign word_full[b] = word_prs[b] ? 7'd1 : port_symbol[b] + 7'(5'(word_symbol[b] - port_symbol[b][4:0]));
  end

  // STATE
  logic        startup;               // waiting for a PRS on every enabled branch
  logic [10:0] carrier;               // next carrier to start
  logic [6:0]  symbol;                // symbol of the carriers in progress
  logic        first_prs;             // symbol in progress only writes estimates
  logic [3:0]  active;                // branch takes part in the symbol in progress
  logic        quiet;                 // frame begun at start-up, combined but not sent
  logic [3:0]  learning;              // active on this PRS for its estimate only
  logic [3:0]  lost;                  // out after a lost marker or a sync loss
  logic [3:0]  absent;                // waited for only when a PRS starts
  logic [3:0]  dropped;               // dropped by skew within the symbol in progress
  logic [3:0]  skipped;               // given up by the 224 rule at this carrier 0
  logic [3:0]  held;                  // buffer read word holds a carrier 0 or lost marker for the next start
  logic [3:0]  fetch_wait;            // single read for a dropped branch, data next cycle but one
  logic [3:0]  fetch_check;
  logic [3:0]  level_high;
  logic        room;
  logic        ready_next;
  logic [2:0]  in_flight;
  logic [2:0]  quiet_in_flight;

  // ISSUE STAGE
  logic        issue_wait;
  logic        issue_check;
  logic        stage_first;
  logic [3:0]  stage_read;
  logic [3:0]  stage_active;
  logic [3:0]  stage_estimate;
  logic [10:0] stage_carrier;
  logic [6:0]  stage_symbol;
  logic        stage_prs;
  logic        stage_estimates_only;
  logic        stage_quiet;

  logic busy;
  logic symbol_start;

  assign busy = issue_wait | issue_check;
  assign symbol_start = (carrier == '0);

  // CARRIER 0 DECISION
  logic [3:0] core_branches;
  logic [3:0] prs_held;
  logic [3:0] data_held;
  logic [2:0] prs_count;
  logic [2:0] data_count;
  logic       prs_vote;
  logic       new_prs;
  logic [6:0] new_symbol;
  logic [3:0] waited;
  logic [3:0] joining;
  logic [3:0] participants;
  logic       all_held;
  logic [3:0] accepted;
  logic [3:0] learn_first;

  // Branches waited for at every symbol start: the enabled branches that are not out (active, dropped by skew
  // within the symbol in progress, or enabled again).
  assign core_branches = cfg_branch_enable & ~skipped & (~absent | {4{startup}});

  // Only the held words of these branches vote. Words that disagree are settled by the larger group, and a tie
  // keeps the data symbol.
  assign prs_held = held & core_branches & ~word_lost & word_prs;
  assign data_held = held & core_branches & ~word_lost & ~word_prs;
  assign prs_count = 3'(prs_held[0]) + 3'(prs_held[1]) + 3'(prs_held[2]) + 3'(prs_held[3]);
  assign data_count = 3'(data_held[0]) + 3'(data_held[1]) + 3'(data_held[2]) + 3'(data_held[3]);
  assign prs_vote = (prs_count > data_count);
  assign new_prs = startup | (symbol == LAST_SYMBOL) | prs_vote;
  assign new_symbol = new_prs ? 7'd1 : symbol + 7'd1;

  // A branch out after a loss is waited for only at a PRS. At a data symbol it joins only when it already holds
  // that symbol's carrier 0; any other held word of an out branch (a PRS carrier 0 or a lost marker) takes no
  // part in the start and is released with the other held words.
  assign waited = core_branches | (cfg_branch_enable & ~skipped & absent & {4{new_prs}});
  assign joining = cfg_branch_enable & ~skipped & absent & held & ~word_lost & ~word_prs & {4{~new_prs}};
  assign participants = waited | joining;
  assign all_held = &(~participants | held);

  // A held data word always carries the index after the symbol in progress, so only its type is compared.
  assign accepted = participants & held & ~word_lost & ~(word_prs ^ {4{new_prs}});

  assign learn_first = accepted & lost & {4{new_prs & ~startup}};

  // SLOT DECISION
  logic slot_take;
  logic start_first;
  logic start_next;
  logic start_none;
  logic [3:0] fetch_read;

  assign slot_take = slot_open & ~busy & room & fifo_running;
  assign start_first = slot_take & symbol_start & all_held & (|participants);
  assign start_none = start_first & ~(|accepted);
  assign start_next = slot_take & ~symbol_start & ready_next;

  // A branch that is not reading in slots pulls one word at a time until it holds a carrier 0.
  assign fetch_read = {4{fifo_running}}
                    & ~held
                    & ~fetch_wait
                    & ~fetch_check
                    & has_word
                    & (~cfg_branch_enable | ~active | {4{symbol_start}});

  assign buffer_read = ({4{start_next}} & active) | fetch_read;

  // WORD CHECKS
  logic [6:0] next_index;
  logic [3:0] next_word;
  logic [3:0] fetch_keep;
  logic [3:0] check_ok;
  logic [3:0] check_fail;

  // Only a carrier 0 that the next symbol start can take is kept, of a PRS or of the next data symbol. A lost
  // marker for a carrier 0 is kept in the same way, so the branch is found missing there without a wait.
  // Any other word is dropped at once, so the buffer of an out branch keeps draining.
  assign next_index = symbol + 7'd1;

  for (genvar b = 0; b < 4; b++) begin : g_next
    assign next_word[b] = word_prs[b] | (~startup & (word_full[b] == next_index));
  end

  assign fetch_keep = cfg_branch_enable & ~skipped & word_sos & next_word;

  // Carriers 1 to 1535 follow their carrier 0 with no word between, so the branch's count already holds the
  // full index and only the five bits of the word are compared.
  for (genvar b = 0; b < 4; b++) begin : g_check
    assign check_ok[b] = stage_read[b]
                       & ~word_sos[b]
                       & ~word_lost[b]
                       & (word_prs[b] == stage_prs)
                       & (word_symbol[b] == stage_symbol[4:0])
                       & (port_symbol[b] == stage_symbol);
  end

  assign check_fail = stage_read & ~check_ok & {4{issue_check}};

  // 224 RULE
  logic [3:0] lacking_first;
  logic [3:0] lacking_next;
  logic       give_up_first;
  logic       give_up_next;

  assign lacking_first = participants & ~held & ~fetch_wait & ~fetch_check;
  assign lacking_next = active & ~has_word;
  // At a symbol start only a branch that the chip waits for reaches the rule; a joining branch does not.
  assign give_up_first = ~busy
                       & symbol_start
                       & (|(level_high & waited))
                       & (|(participants & held))
                       & (|lacking_first);
  assign give_up_next = ~busy
                      & ~symbol_start
                      & (|(level_high & active))
                      & (|lacking_next);

  // FULL BUFFERS
  // A held word is given up near the top of the buffer. It came too early for the next start, and holding it
  // longer would overflow the port.
  logic [3:0] level_full;

  for (genvar b = 0; b < 4; b++) begin : g_full
    assign level_full[b] = (buffer_level[b] >= FULL_LEVEL);
  end

  // NEXT STATE
  logic        startup_next;
  logic [10:0] carrier_next;
  logic [6:0]  symbol_next;
  logic        first_prs_next;
  logic [3:0]  active_next;
  logic        quiet_next;
  logic [3:0]  learning_next;
  logic [3:0]  lost_next;
  logic [3:0]  absent_next;
  logic [3:0]  dropped_next;
  logic [3:0]  skipped_next;
  logic [3:0]  held_next;
  logic [3:0]  event_next;
  logic        restart;

  always_comb begin
    startup_next = startup;
    carrier_next = carrier;
    symbol_next = symbol;
    first_prs_next = first_prs;
    active_next = active;
    quiet_next = quiet;
    learning_next = learning;
    lost_next = lost;
    absent_next = absent;
    dropped_next = dropped;
    skipped_next = skipped;
    held_next = held;
    event_next = '0;
    restart = 1'b0;

    // fetched words
    // A lost marker puts out every branch that the next start waits for, active or not. A carrier 0 that the
    // next start cannot take also puts out a branch dropped by skew; from a branch enabled again, it is a
    // lagging word of the symbol in progress and is only discarded.
    for (int b = 0; b < 4; b++) begin
      if (fetch_check[b]) begin
        if (fetch_keep[b]) begin
          held_next[b] = 1'b1;
        end else if (!startup && (active[b]
                                  || (dropped[b] && (word_lost[b] || word_sos[b]))
                                  || (cfg_branch_enable[b] && !absent[b] && word_lost[b]))) begin
          active_next[b] = 1'b0;
          lost_next[b] = 1'b1;
          absent_next[b] = 1'b1;
          dropped_next[b] = 1'b0;
          event_next[b] = 1'b1;
        end
      end
    end

    // carriers 1 to 1535
    if (issue_check && !stage_first) begin
      active_next = active_next & ~check_fail;
      lost_next = lost_next | check_fail;
      absent_next = absent_next | check_fail;
      event_next = event_next | check_fail;
      held_next = held_next | (check_fail & word_sos & fetch_keep);
      carrier_next = (stage_carrier == LAST_CARRIER) ? '0 : stage_carrier + 11'd1;
    end

    // carrier 0
    if (start_first) begin
      event_next = event_next | (participants & ~accepted);
      lost_next = (lost_next & ~participants) | (participants & ~accepted);
      absent_next = (absent_next & ~participants) | (participants & ~accepted);
      held_next = '0;
      skipped_next = '0;
      dropped_next = '0;
      if (start_none) begin
        restart = 1'b1;
      end else begin
        active_next = accepted;
        quiet_next = startup | (quiet & ~new_prs);
        learning_next = learn_first;
        symbol_next = new_symbol;
        carrier_next = 11'd1;
        first_prs_next = startup;
        startup_next = 1'b0;
      end
    end

    // late branches
    if (give_up_first) begin
      skipped_next = skipped_next | lacking_first;
      absent_next = absent_next | lacking_first;
      active_next = active_next & ~lacking_first;
      dropped_next = dropped_next & ~lacking_first;
      event_next = event_next | lacking_first;
    end

    if (give_up_next) begin
      active_next = active_next & ~lacking_next;
      dropped_next = dropped_next | lacking_next;
      event_next = event_next | lacking_next;
    end

    // nothing left to combine
    if (!startup && !busy && symbol_start && !(|participants))
      restart = 1'b1;

    if (!startup && !busy && !symbol_start && !(|active))
      restart = 1'b1;

    if (restart) begin
      startup_next = 1'b1;
      carrier_next = '0;
      first_prs_next = 1'b0;
      active_next = '0;
      learning_next = '0;
      skipped_next = '0;
      dropped_next = '0;
    end

    held_next = held_next & ~level_full;

    // start-up keeps only PRS words
    if (startup_next)
      held_next = held_next & (word_prs | fetch_check);

    // disabled branches are drained
    active_next = active_next & cfg_branch_enable;
    learning_next = learning_next & cfg_branch_enable;
    held_next = held_next & cfg_branch_enable;
    dropped_next = dropped_next & cfg_branch_enable;

    // emptied buffers
    if (!fifo_running) begin
      startup_next = 1'b1;
      carrier_next = '0;
      first_prs_next = 1'b0;
      active_next = '0;
      learning_next = '0;
      lost_next = '0;
      absent_next = '0;
      dropped_next = '0;
      skipped_next = '0;
      held_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 1'b1;
      carrier <= '0;
      symbol <= '0;
      first_prs <= 1'b0;
      active <= '0;
      quiet <= 1'b0;
      learning <= '0;
      lost <= '0;
      absent <= '0;
      dropped <= '0;
      skipped <= '0;
      held <= '0;
      dropout_event <= '0;
    end else begin
      startup <= startup_next;
      carrier <= carrier_next;
      symbol <= symbol_next;
      first_prs <= first_prs_next;
      active <= active_next;
      quiet <= quiet_next;
      learning <= learning_next;
      lost <= lost_next;
      absent <= absent_next;
      dropped <= dropped_next;
      skipped <= skipped_next;
      held <= held_next;
      dropout_event <= event_next;
    end
  end

  // PORT COUNT UPDATE
  assign word_read = fetch_check | (stage_read & {4{issue_check}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_symbol <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (!fifo_running)
          port_symbol[b] <= '0;
        else if (word_read[b])
          port_symbol[b] <= word_full[b];
      end
    end
  end

  // FETCH PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= '0;
      fetch_check <= '0;
    end else begin
      fetch_wait <= fetch_read & {4{fifo_running}};
      fetch_check <= fetch_wait & {4{fifo_running}};
    end
  end

  // ISSUE PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_wait <= 1'b0;
      issue_check <= 1'b0;
      stage_first <= 1'b0;
      stage_read <= '0;
      stage_active <= '0;
      stage_estimate <= '0;
      stage_carrier <= '0;
      stage_symbol <= '0;
      stage_prs <= 1'b0;
      stage_estimates_only <= 1'b0;
      stage_quiet <= 1'b0;
    end else begin
      issue_wait <= (start_next | (start_first & ~start_none)) & fifo_running;
      issue_check <= issue_wait & fifo_running;
      if (start_next | (start_first & ~start_none)) begin
        stage_first <= start_first;
        stage_read <= start_next ? active : 4'b0000;
        stage_active <= accepted & ~learn_first;
        stage_estimate <= accepted;
        stage_carrier <= carrier;
        stage_symbol <= start_first ? new_symbol : symbol;
        stage_prs <= start_first ? new_prs : (symbol == 7'd1);
        stage_estimates_only <= start_first ? startup : first_prs;
        stage_quiet <= start_first ? (startup | (quiet & ~new_prs)) : quiet;
      end
    end
  end

  // CARRIER OUT
  assign carrier_valid = issue_check & (stage_first | (|check_ok));
  assign branch_estimate = stage_first ? stage_estimate : check_ok;
  assign branch_active = stage_first ? stage_active : (check_ok & ~learning);

  for (genvar b = 0; b < 4; b++) begin : g_carrier
    assign carrier_i[12 * b +: 12] = branch_estimate[b] ? buffer_word[b][31:20] : 12'd0;
    assign carrier_q[12 * b +: 12] = branch_estimate[b] ? buffer_word[b][19:8] : 12'd0;
  end

  assign carrier_index = stage_carrier;
  assign symbol_index = stage_symbol;
  assign estimates_only = stage_estimates_only;
  assign active_branches = active;
  assign running = ~startup;

  // START-UP FRAME FILTER
  // The data symbols of the start-up frame run through the datapath to keep its tracking and covariance,
  // and their results are held back here. Carriers leave the pipeline in order and a whole estimates-only
  // PRS separates a cut symbol from a start-up frame, so held-back carriers are always the oldest in flight.
  logic output_quiet;

  assign output_quiet = (quiet_in_flight != '0);
  assign output_write = out_valid & ~output_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quiet_in_flight <= '0;
    else
      quiet_in_flight <= quiet_in_flight + {2'd0, carrier_valid & ~estimates_only & stage_quiet}
                       - {2'd0, out_valid & output_quiet};
  end

  // CUT SYMBOL END
  // A return to start-up in mid-symbol can leave fewer carriers than the decoder port waits for, so an end
  // marker follows them into the output FIFO once the last of them has left the pipeline.
  logic end_pending;

  assign output_end = end_pending & room & (in_flight == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      end_pending <= 1'b0;
    else
      end_pending <= (end_pending & ~output_end) | (restart & ~symbol_start);
  end

  // OUTPUT ROOM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      room <= 1'b0;
      ready_next <= 1'b0;
      level_high <= '0;
    end else begin
      in_flight <= in_flight + {2'd0, carrier_valid & ~estimates_only} - {2'd0, out_valid};
      room <= ({1'b0, output_level} + {3'd0, in_flight}) < OUTPUT_DEPTH;
      ready_next <= (|active) & (&(~active | has_word));
      for (int b = 0; b < 4; b++)
        level_high[b] <= (buffer_level[b] >= HIGH_LEVEL);
    end
  end

  // PIPELINE RULES
  // Immediate assertions, so the file also compiles in simulators without concurrent assertions. They are
  // enabled by a flop of their own, which keeps the reset off the synchronous side.
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (checking) begin
      assert (!(slot_open && busy));
      assert (!(out_valid && in_flight == '0));
      assert (32'(in_flight) <= FLIGHT_LIMIT);
      assert (!(|(buffer_read & ~has_word)));
    end
  end

endmodule
