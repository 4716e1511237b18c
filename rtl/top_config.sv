// Configuration decoder

module top_config
  import mps_pkg::*;
#(
  localparam int ADDRESS_W = $clog2(BUFFER_CHIPS / 4),
  localparam int CHIP_W = ADDRESS_W + 2,
  localparam int COUNT_WORD_W = COUNT_W - 2,
  localparam int WINDOW_WORD_W = ADDRESS_W + 1
)
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_enable,
  input  logic                          port_open,
  input  logic                          port_live,
  input  logic                          cfg_valid,
  input  logic [63:0]                   cfg_data,
  output logic                          cfg_ready,
  input  logic [COUNT_WORD_W-1:0]       fill_word,
  input  logic                          fill_step,
  input  logic                          filled,
  input  logic                          window_free,
  input  logic                          window_free_next,
  output logic                          hold_samples,
  output logic                          window_start,
  output logic [WINDOW_WORD_W-1:0]      window_distance,
  output logic                          window_edge,
  output logic                          error_valid,
  output logic [3:0]                    error_code,
  output logic [3:0]                    error_type,
  input  logic                          error_sent,
  input  logic                          take,
  output logic                          pending_valid,
  output logic [CHIP_W-1:0]             pending_chip,
  output logic [CHIP_W-1:0]             pending_pass_last,
  output logic [1:0]                    pending_length_code,
  output logic [PASSES_W-1:0]           pending_passes,
  output logic [PASSES_W-1:0]           pending_passes_last,
  output logic [ENERGY_W-1:0]           pending_threshold,
  output logic [7:0]                    pending_separation,
  output logic [3:0]                    pending_fingers,
  output logic [SLOT_W-1:0]             pending_slot,
  output logic                          pending_profile,
  output logic [PARTS-1:0][15:0]        pending_base,
  output logic                          seed_copy,
  output logic [PARTS-1:0][LFSR_W-1:0]  seed_x,
  output logic [PARTS-1:0][LFSR_W-1:0]  seed_y,
  output logic [PARTS-1:0][23:0]        seed_code_number,
  output logic [PARTS-1:0][CODE_INDEX_W-1:0] seed_index
);

  localparam logic [3:0] WORD_STATE = 4'd1;
  localparam logic [3:0] WORD_POSITION = 4'd2;
  localparam logic [3:0] WORD_WINDOW = 4'd3;
  localparam logic [3:0] WORD_PATHS = 4'd4;
  localparam logic [3:0] WORD_START = 4'd5;
  localparam int PASSES_MAX = BINS / (2 * LANES);
  localparam logic [COUNT_WORD_W-1:0] BUFFER_WORDS = COUNT_WORD_W'(BUFFER_CHIPS / 4);
  localparam logic [COUNT_WORD_W-1:0] BUFFER_WORDS_LESS = BUFFER_WORDS - 1'b1;
  localparam int HALF = COUNT_WORD_W / 2;
  localparam logic [HALF-1:0] LOW_BEFORE_FULL = {{(HALF-1){1'b1}}, 1'b0};

  logic                             registered_ready;
  logic                             port_new;
  logic                             port_held;
  logic                             port_valid;
  logic [63:0]                      port_word;
  logic [3:0]                       port_type;
  logic                             port_stage;
  logic                             move;
  logic                             arriving;
  logic                             word_valid;
  // Bits 57:56 belong to no word format and are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                      word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]                       word_type;
  logic [1:0]                       word_part;
  logic                             is_stage;
  logic                             is_start;
  logic                             check;
  logic                             waiting;
  logic                             error_create;
  logic                             error_next;
  logic                             error_wait;
  logic [6:0]                       word_rounds;
  logic [PASSES_W-1:0]              word_passes;
  logic [1:0]                       word_code;
  logic [3:0]                       word_fingers;
  logic [CODE_INDEX_W-1:0]          word_index;

  logic [PARTS-1:0]                 have_state;
  logic [PARTS-1:0]                 have_position;
  logic                             have_window;
  logic                             have_paths;
  logic [PARTS-1:0]                 index_ok;
  logic                             window_ok;
  logic                             paths_ok;
  logic [COUNT_WORD_W-1:0]          stage_start;
  logic [COUNT_WORD_W-1:0]          stage_distance;
  logic                             stage_low_full;
  logic [COUNT_WORD_W-1:0]          load_step;
  logic [COUNT_WORD_W-1:0]          load_start;
  logic [COUNT_WORD_W-1:0]          load_sum;
  logic [COUNT_WORD_W-2:0]          load_carry;
  logic [COUNT_WORD_W-1:0]          load_carry_word;
  logic [HALF:0]                    load_low;
  logic [COUNT_WORD_W-HALF-1:0]     load_high;
  logic [COUNT_WORD_W-HALF-1:0]     load_high_carry;
  logic [COUNT_WORD_W-1:0]          load_distance;
  logic                             load_low_full;
  logic [1:0]                       stage_chip_low;
  logic [1:0]                       stage_length_code;
  logic [WINDOW_WORD_W-1:0]         stage_words;
  logic [WINDOW_WORD_W-1:0]         stage_words_less;
  logic [CHIP_W-1:0]                stage_pass_last;
  logic [PASSES_W-1:0]              stage_passes;
  logic [ENERGY_W-1:0]              stage_threshold;
  logic [7:0]                       stage_separation;
  logic [3:0]                       stage_fingers;
  logic [SLOT_W-1:0]                stage_slot;
  logic                             stage_profile;
  logic [PARTS-1:0][LFSR_W-1:0]     stage_x;
  logic [PARTS-1:0][LFSR_W-1:0]     stage_y;
  logic [PARTS-1:0][23:0]           stage_code_number;
  logic [PARTS-1:0][CODE_INDEX_W-1:0] stage_index;
  logic [PARTS-1:0][15:0]           stage_base;

  logic                             complete;
  logic                             fields_ok;
  logic                             seeds_ok;
  logic                             held_before;
  logic                             held_since_reset;
  logic                             held_after;
  logic                             window_held;
  logic                             pass;
  logic [3:0]                       check_code;

  // Register the port
  // cfg_valid reaches one register only, and the word register is enabled
  // by cfg_ready alone. It takes the pins in every ready cycle, which is
  // harmless because cfg_ready is 1 only when the word held there moves on.
  // A word that cannot move is marked in a second register.
  assign cfg_ready = registered_ready & port_live;

  always_ff @(posedge clk) begin
    port_new <= cfg_valid & cfg_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_held <= 1'b0;
    end else begin
      port_held <= port_valid & ~move;
    end
  end

  assign port_valid = port_new | port_held;

  always_ff @(posedge clk) begin
    if (registered_ready) begin
      port_word <= cfg_data;
    end
  end

  assign port_type = port_word[63:60];
  assign port_stage = (port_type >= WORD_STATE) && (port_type <= WORD_PATHS);

  // Move the word to the decoder register
  // A start word or a bad word stays alone in the decoder until it has
  // been handled, and no word moves while an error report is outstanding.
  assign move = port_valid & (~word_valid | is_stage) & ~error_wait;
  assign arriving = move & (port_type == WORD_START);

  always_ff @(posedge clk) begin
    if (move) begin
      word <= port_word;
    end
  end

  assign word_type = word[63:60];
  assign word_part = word[59:58];
  assign is_stage = (word_type >= WORD_STATE) && (word_type <= WORD_PATHS);
  assign is_start = word_type == WORD_START;

  // Check a start word once no job is pending and a window slot is free
  assign waiting = word_valid & is_start & ~check;
  assign check = word_valid & is_start & ~pending_valid & window_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= move | waiting;
    end
  end

  // Predict the check, and stop samples during it
  // A chip taken in the check cycle could complete the word one buffer
  // ahead of a window that the check finds held, and protection starts only
  // in the next cycle. Stopping the samples also makes the count that the
  // check sees the one that protection starts from. A start word is checked
  // at the earliest in the cycle after it moves, so the stop can be
  // predicted from the port register.
  assign hold_samples = (arriving | waiting) & ~(pending_valid & ~take) & window_free_next;

  // Keep cfg_ready low while the next word could not move on
  // A word can arrive in each ready cycle before the port register is
  // seen, so ready is set only when the port register is empty or moves a
  // staging word now, and the decoder holds no start or bad word.
  assign error_next = (error_wait & ~error_sent) | error_create;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_wait <= 1'b0;
    end else begin
      error_wait <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    registered_ready <= port_open & ~(error_wait & ~error_sent) & ~(word_valid & ~is_stage)
                      & ~(port_valid & ~(move & port_stage));
  end

  // Fields of the staged words
  assign word_code = word[25:24];
  assign word_rounds = word[32:26];
  assign word_passes = word[37:33];
  assign word_fingers = word[35:32];
  assign word_index = word[15:0];

  // Fill the staging set
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      have_state <= '0;
      have_position <= '0;
      have_window <= 1'b0;
      have_paths <= 1'b0;
    end else if (check) begin
      have_state <= '0;
      have_position <= '0;
      have_window <= 1'b0;
      have_paths <= 1'b0;
    end else if (word_valid) begin
      case (word_type)
        WORD_STATE: have_state[word_part] <= 1'b1;
        WORD_POSITION: have_position[word_part] <= 1'b1;
        WORD_WINDOW: have_window <= 1'b1;
        WORD_PATHS: have_paths <= 1'b1;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_type == WORD_STATE) begin
      stage_x[word_part] <= word[24:0];
      stage_y[word_part] <= word[49:25];
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_type == WORD_POSITION) begin
      stage_code_number[word_part] <= word[55:32];
      stage_base[word_part] <= word[31:16];
      stage_index[word_part] <= word_index;
      index_ok[word_part] <= ~word_index[0] & (word_index < CODE_INDEX_W'(FRAME_CHIPS));
    end
  end

  // Check the window fields as they arrive
  // N x M <= 4,096 is M <= 64 >> code, and the pass length and window size
  // are kept in the forms the replay and the protection use.
  always_ff @(posedge clk) begin
    if (word_valid && word_type == WORD_WINDOW) begin
      stage_start <= word[23:2];
      stage_chip_low <= word[1:0];
      stage_length_code <= word_code;
      stage_words <= WINDOW_WORD_W'({word_rounds, 4'b0} << word_code);
      stage_words_less <= WINDOW_WORD_W'(({word_rounds, 4'b0} << word_code) - 1'b1);
      stage_pass_last <= CHIP_W'(({word_rounds, 6'b0} << word_code) - 1'b1);
      stage_passes <= word_passes;
      window_ok <= (word[1:0] == 2'd0) & (word_rounds != '0) & (word_rounds <= (7'd64 >> word_code))
                 & (word_passes != '0) & (word_passes <= PASSES_W'(PASSES_MAX));
    end
  end

  // Track the distance from the window start to the word being filled
  // The distance is taken when the window word is in the decoder and then
  // steps with the count, so the check and the protection compare a
  // register instead of subtracting from the count. The load adds
  // fill_word, the inverted start and 1 + fill_step in carry-save form,
  // and then adds the halves with a carry select.
  assign load_step = COUNT_WORD_W'({fill_step, ~fill_step});
  assign load_start = ~word[23:2];
  assign load_sum = fill_word ^ load_start ^ load_step;
  assign load_carry = (fill_word[COUNT_WORD_W-2:0] & load_start[COUNT_WORD_W-2:0])
                    | (fill_word[COUNT_WORD_W-2:0] & load_step[COUNT_WORD_W-2:0])
                    | (load_start[COUNT_WORD_W-2:0] & load_step[COUNT_WORD_W-2:0]);
  assign load_carry_word = {load_carry, 1'b0};
  assign load_low = {1'b0, load_sum[HALF-1:0]} + {1'b0, load_carry_word[HALF-1:0]};
  assign load_high = load_sum[COUNT_WORD_W-1:HALF] + load_carry_word[COUNT_WORD_W-1:HALF];
  assign load_high_carry = load_sum[COUNT_WORD_W-1:HALF] - ~load_carry_word[COUNT_WORD_W-1:HALF];
  assign load_distance = {load_low[HALF] ? load_high_carry : load_high, load_low[HALF-1:0]};
  assign load_low_full = &(load_sum[HALF-1:0] ^ load_carry_word[HALF-1:0]);

  // Step the distance in halves
  // The upper half steps on a registered flag of a full lower half, as the
  // sample count does.
  always_ff @(posedge clk) begin
    if (word_valid && word_type == WORD_WINDOW) begin
      stage_distance <= load_distance;
      stage_low_full <= load_low_full;
    end else if (fill_step) begin
      stage_distance[HALF-1:0] <= stage_distance[HALF-1:0] + 1'b1;
      stage_low_full <= stage_distance[HALF-1:0] == LOW_BEFORE_FULL;
      if (stage_low_full) begin
        stage_distance[COUNT_WORD_W-1:HALF] <= stage_distance[COUNT_WORD_W-1:HALF] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_type == WORD_PATHS) begin
      stage_threshold <= word[23:0];
      stage_separation <= word[31:24];
      stage_fingers <= word_fingers;
      stage_slot <= word[40:36];
      stage_profile <= word[41];
      paths_ok <= (word_fingers != '0) & (word_fingers <= 4'd8);
    end
  end

  // Run the checks in their order
  // The window must lie within the last buffer of complete words, and
  // before the buffer has been filled once it must also start after reset.
  // The word being filled is fill_word + fill_step, so the distance is
  // tested both ways and chosen by fill_step. The test one word on treats a
  // distance of all ones as outside, which matters only for an empty
  // window, and that fails the field check first.
  // Until the buffer has been filled, the count's word is below one buffer,
  // so the test against it needs only the lower bits of the distance.
  assign complete = &have_state & &have_position & have_window & have_paths;
  assign fields_ok = window_ok & paths_ok;
  assign seeds_ok = &index_ok;
  assign held_since_reset = (stage_distance[COUNT_WORD_W-1:ADDRESS_W] == '0) & (stage_distance[ADDRESS_W-1:0] <= fill_word[ADDRESS_W-1:0]);
  assign held_before = (stage_distance >= COUNT_WORD_W'(stage_words)) & (stage_distance <= BUFFER_WORDS);
  assign held_after = (stage_distance >= COUNT_WORD_W'(stage_words_less)) & (stage_distance <= BUFFER_WORDS_LESS);
  assign window_held = (fill_step ? held_after : held_before) & (filled | held_since_reset);

  always_comb begin
    pass = 1'b0;
    if (!complete) begin
      check_code = 4'd1;
    end else if (!fields_ok) begin
      check_code = 4'd2;
    end else if (!seeds_ok) begin
      check_code = 4'd3;
    end else if (!window_held) begin
      check_code = 4'd4;
    end else begin
      check_code = 4'd0;
      pass = 1'b1;
    end
  end

  // Report a bad word type or a failed start
  // The report is registered here because the report port is at the far
  // side of the die.
  assign error_create = word_valid & (check ? ~pass : ~is_stage & ~is_start);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= error_create;
    end
  end

  always_ff @(posedge clk) begin
    if (error_create) begin
      error_code <= check ? check_code : 4'd5;
      error_type <= word_type;
    end
  end

  // Protect the window of a passing start
  // A window that begins exactly one buffer behind the word being filled
  // must already stop the next chip. The stop is made for every start
  // checked with that distance, since waiting for the other checks would
  // make the path too long, and a failed start loses only one cycle.
  assign window_start = check & pass;
  assign window_distance = stage_distance[WINDOW_WORD_W-1:0];
  assign window_edge = check & (stage_distance == (fill_step ? BUFFER_WORDS_LESS : BUFFER_WORDS));

  // Hold the pending job
  // The fields are copied at every check, which keeps the check result off
  // their enables. Only a pass makes them valid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (window_start) begin
      pending_valid <= 1'b1;
    end else if (take) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      pending_chip <= {stage_start[ADDRESS_W-1:0], stage_chip_low};
      pending_pass_last <= stage_pass_last;
      pending_length_code <= stage_length_code;
      pending_passes <= stage_passes;
      pending_passes_last <= stage_passes - 1'b1;
      pending_threshold <= stage_threshold;
      pending_separation <= stage_separation;
      pending_fingers <= stage_fingers;
      pending_slot <= stage_slot;
      pending_profile <= stage_profile;
      pending_base <= stage_base;
    end
  end

  // Send the seeds to the code generators one cycle after the check
  // Each generator copies them into its own pending register, since the
  // generators sit far from the decoder. The staging set cannot change in
  // that cycle, because the decoder register is empty after a check.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_copy <= 1'b0;
    end else begin
      seed_copy <= check;
    end
  end

  assign seed_x = stage_x;
  assign seed_y = stage_y;
  assign seed_code_number = stage_code_number;
  assign seed_index = stage_index;

  // Check the decoder's own rules
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!window_start || !pending_valid);
      assert (!error_create || !error_wait);
      assert (!seed_copy || !word_valid);
      assert (!port_valid || !registered_ready || move);
      assert (!have_window || stage_distance == fill_word - stage_start);
      assert (!have_window || stage_low_full == &stage_distance[HALF-1:0]);
      assert (!window_start || stage_distance <= BUFFER_WORDS);
    end
  end

endmodule
