// Finger assignment and report words

module top_fingers
  import mps_pkg::*;
#(
  localparam int QUEUE_DEPTH = 4,
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH + 1)
)
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_enable,
  input  logic                          job_ready,
  input  logic [SLOT_W-1:0]             job_slot,
  output logic                          read_valid,
  output logic [7:0]                    read_address,
  input  logic                          read_grant,
  input  logic                          read_done,
  input  logic [63:0]                   read_data,
  output logic [PARTS-1:0]              profile_read,
  input  logic [PARTS-1:0]              profile_valid,
  input  logic [PARTS-1:0][CAND_W-1:0]  profile_data,
  input  logic [QUEUE_W-1:0]            queue_count,
  output logic                          push,
  output logic [63:0]                   push_word,
  output logic                          push_last
);

  typedef enum logic [2:0] {
    IDLE,
    RECORD,
    WALK,
    PROFILE,
    CLOSE
  } state_t;

  localparam logic [3:0] RECORD_READS = 4'd5;

  state_t                             state;
  logic [SLOTS-1:0][SLOT_W-1:0]       queue_slot;
  logic [SLOT_W-1:0]                  queue_write;
  logic [SLOT_W-1:0]                  queue_read;
  logic [SLOT_W:0]                    queue_fill;
  logic                               queue_pop;
  logic [SLOT_W-1:0]                  slot;
  logic [RECORD_W-1:0]                record;
  logic [CHUNK_W-1:0]                 chunk;
  logic [3:0]                         reads_issued;
  logic [3:0]                         reads_done;
  logic [QUEUE_W-1:0]                 outstanding;
  logic                               room;
  logic                               reserve;
  logic                               release_slot;
  logic [ENERGY_W-1:0]                threshold;
  logic [7:0]                         separation;
  logic [7:0]                         separation_less;
  logic [3:0]                         fingers;
  logic [PASSES_W-1:0]                passes;
  logic                               profile;
  logic [STAMP_W-1:0]                 stamp_first;
  logic [STAMP_W-1:0]                 stamp_last;
  logic [ENERGY_W-1:0]                path_energy;
  logic [OFFSET_W-1:0]                path_offset;
  logic [1:0]                         path_partition;
  logic [PATHS-2:0]                   near;
  logic                               walk_gap;
  logic                               judge;
  logic                               eligible;
  logic                               eligible_path;
  logic                               keep;
  logic [3:0]                         kept;
  logic [PATHS-2:0][OFFSET_W-1:0]     kept_offset;
  logic [BIN_W-1:0]                   bin_last;
  logic [1:0]                         issue_partition;
  logic [BIN_W-1:0]                   issue_bin;
  logic                               issue_done;
  logic                               issue;
  logic [1:0]                         answer_partition;
  logic [BIN_W-1:0]                   answer_bin;
  logic                               answer;
  logic                               answer_last;
  logic [63:0]                        path_word;
  logic [63:0]                        profile_word;
  logic [63:0]                        end_word;

  // Queue the jobs whose paths are in the table
  // A slot is queued at most once, so 32 places are enough.
  assign queue_pop = (state == IDLE) & (queue_fill != '0);

  always_ff @(posedge clk) begin
    if (job_ready) begin
      queue_slot[queue_write] <= job_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_fill <= '0;
    end else begin
      if (job_ready) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_fill <= queue_fill + (SLOT_W+1)'(job_ready) - (SLOT_W+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      slot <= queue_slot[queue_read];
    end
  end

  // Read the job record, then the paths
  // Each path read and each profile read reserves a place in the report
  // queue, so its answer can always be taken. Paths are read every other
  // cycle, which gives each its two steps of judgement.
  assign room = ({1'b0, queue_count} + {1'b0, outstanding}) < (QUEUE_W+1)'(QUEUE_DEPTH);
  assign read_valid = ((state == RECORD) & (reads_issued < RECORD_READS))
                    | ((state == WALK) & ~reads_issued[3] & room & ~walk_gap);
  assign read_address = {slot, reads_issued[2:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      reads_issued <= '0;
      reads_done <= '0;
    end else begin
      case (state)
        IDLE: begin
          reads_issued <= '0;
          reads_done <= '0;
          if (queue_pop) begin
            state <= RECORD;
          end
        end
        RECORD: begin
          if (read_grant) begin
            reads_issued <= reads_issued + 1'b1;
          end
          if (read_done) begin
            reads_done <= reads_done + 1'b1;
            if (reads_done == RECORD_READS - 1'b1) begin
              state <= WALK;
              reads_issued <= '0;
              reads_done <= '0;
            end
          end
        end
        WALK: begin
          if (read_grant) begin
            reads_issued <= reads_issued + 1'b1;
          end
          if (read_done) begin
            reads_done <= reads_done + 1'b1;
          end
          if (judge && reads_done == 4'(PATHS)) begin
            if (profile) begin
              state <= PROFILE;
            end else begin
              state <= CLOSE;
            end
          end
        end
        PROFILE: begin
          if (answer_last) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (room) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Gather the record from the spare bits of the first five words
  assign chunk = {read_data[63:52], read_data[49:42]};

  // Register the last profile bin once the record is in
  always_ff @(posedge clk) begin
    if (state == WALK) begin
      bin_last <= BIN_W'(passes * (2 * LANES) - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (state == RECORD && read_done) begin
      case (reads_done[2:0])
        3'd0: record[0 +: CHUNK_W] <= chunk;
        3'd1: record[CHUNK_W +: CHUNK_W] <= chunk;
        3'd2: record[2*CHUNK_W +: CHUNK_W] <= chunk;
        3'd3: record[3*CHUNK_W +: CHUNK_W] <= chunk;
        default: record[RECORD_W-1:4*CHUNK_W] <= chunk[RECORD_W-4*CHUNK_W-1:0];
      endcase
    end
  end

  assign threshold = record[RECORD_THRESHOLD +: ENERGY_W];
  assign separation = record[RECORD_SEPARATION +: 8];
  assign fingers = record[RECORD_FINGERS +: 4];
  assign passes = record[RECORD_PASSES +: PASSES_W];
  assign profile = record[RECORD_PROFILE];
  assign stamp_first = record[RECORD_FIRST +: STAMP_W];
  assign stamp_last = record[RECORD_LAST +: STAMP_W];

  // Keep a path above the threshold and far enough from every kept path
  assign path_energy = read_data[ENERGY_W-1:0];
  assign path_offset = read_data[24 +: OFFSET_W];
  assign path_partition = read_data[51:50];

  // A negative difference is inverted rather than negated, which leaves it
  // one short, so it is held against D - 1.
  assign separation_less = separation - 1'b1;

  for (genvar i = 0; i < PATHS - 1; i++) begin : g_near
    logic [OFFSET_W:0]    difference;
    logic [OFFSET_W-1:0]  magnitude;
    logic [7:0]           limit;

    assign difference = {1'b0, path_offset} - {1'b0, kept_offset[i]};
    assign magnitude = difference[OFFSET_W] ? ~difference[OFFSET_W-1:0] : difference[OFFSET_W-1:0];
    assign limit = difference[OFFSET_W] ? separation_less : separation;
    assign near[i] = (kept > 4'(i)) & (separation != '0) & (magnitude[OFFSET_W-1:8] == '0)
                   & (magnitude[7:0] < limit);
  end

  assign eligible = (path_energy >= threshold) & ~|near;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_gap <= 1'b0;
      judge <= 1'b0;
    end else begin
      walk_gap <= (state == WALK) & read_grant;
      judge <= (state == WALK) & read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      eligible_path <= eligible;
    end
  end

  // The path is still in read_data, since the next one is two cycles away.
  assign keep = judge & eligible_path & (kept < fingers);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      kept <= '0;
    end else if (keep) begin
      kept <= kept + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PATHS - 1; i++) begin
      if (keep && kept == 4'(i)) begin
        kept_offset[i] <= path_offset;
      end
    end
  end

  // Read every used bin of partitions 0 to 3
  assign issue = |profile_read;
  assign answer = profile_valid[answer_partition];
  assign answer_last = (state == PROFILE) & answer & (answer_partition == 2'd3) & (answer_bin == bin_last);

  for (genvar p = 0; p < PARTS; p++) begin : g_profile
    assign profile_read[p] = (state == PROFILE) & ~issue_done & room & (issue_partition == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (state != PROFILE) begin
      issue_partition <= '0;
      issue_bin <= '0;
      issue_done <= 1'b0;
      answer_partition <= '0;
      answer_bin <= '0;
    end else begin
      if (issue) begin
        issue_bin <= (issue_bin == bin_last) ? '0 : issue_bin + 1'b1;
        if (issue_bin == bin_last) begin
          issue_partition <= issue_partition + 1'b1;
          issue_done <= issue_partition == 2'd3;
        end
      end
      if (answer) begin
        answer_bin <= (answer_bin == bin_last) ? '0 : answer_bin + 1'b1;
        if (answer_bin == bin_last) begin
          answer_partition <= answer_partition + 1'b1;
        end
      end
    end
  end

  // Count the reserved places
  assign reserve = (state == WALK & read_grant) | issue;
  assign release_slot = judge | ((state == PROFILE) & answer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + QUEUE_W'(reserve) - QUEUE_W'(release_slot);
    end
  end

  // Form the report words
  // Path, profile and job-end words come in different states, so at most
  // one is pushed in a cycle.
  assign path_word = {REPORT_PATH, slot, kept[2:0], path_partition, 8'd0, path_offset, path_energy};
  assign profile_word = {REPORT_PROFILE, slot, 3'd0, answer_partition, 16'd0, profile_data[answer_partition]};
  assign end_word = {REPORT_END, slot, 3'd0, kept, stamp_last, stamp_first};

  assign push = keep | ((state == PROFILE) & answer) | ((state == CLOSE) & room);
  assign push_last = answer_last;
  assign push_word = keep ? path_word : ((state == PROFILE) ? profile_word : end_word);

  // Check the queue and the profile answers
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!job_ready || queue_fill != (SLOT_W+1)'(SLOTS));
      assert (profile_valid == '0 || answer);
    end
  end

endmodule
