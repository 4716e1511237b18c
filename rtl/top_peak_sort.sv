// Peak sorter

module top_peak_sort
  import mps_pkg::*;
#(
  localparam int JOB_W = $clog2(JOB_RECORDS),
  localparam int SET_W = $clog2(PATH_SETS)
)
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_enable,
  input  logic [PARTS-1:0]              entry_valid,
  input  logic [PARTS-1:0]              entry_first,
  input  logic [PARTS-1:0]              entry_last,
  input  logic [PARTS-1:0][1:0]         entry_set,
  input  logic [PARTS-1:0][CAND_W-1:0]  entry_data,
  output logic [JOB_W-1:0]              record_index,
  output logic                          record_done,
  input  logic [SLOT_W-1:0]             record_slot,
  input  logic [PARTS-1:0][15:0]        record_base,
  input  logic [RECORD_W-1:0]           record_params,
  output logic                          write_valid,
  output logic [7:0]                    write_address,
  output logic [63:0]                   write_data,
  output logic                          job_ready,
  output logic [SLOT_W-1:0]             job_slot
);

  logic [PATH_SETS-1:0][PATHS-1:0][ENERGY_W-1:0] set_energies;
  logic [PATH_SETS-1:0][PATHS-1:0][BIN_W-1:0]  set_bins;
  logic [PATH_SETS-1:0][PATHS-1:0][1:0]        set_partitions;
  logic [PATH_SETS-1:0]                        set_full;
  logic [SET_W-1:0]                           write_set;
  logic [2:0]                                 write_path;
  logic                                       writing;
  logic [PATHS-1:0][ENERGY_W-1:0]             write_energies;
  logic [PATHS-1:0][BIN_W-1:0]                write_bins;
  logic [PATHS-1:0][1:0]                      write_partitions;
  logic [ENERGY_W-1:0]                        path_energy;
  logic [BIN_W-1:0]                           path_bin;
  logic [1:0]                                 path_partition;
  logic [OFFSET_W-1:0]                        path_offset;
  logic [PATHS*CHUNK_W-1:0]                   record_chunks;
  logic [CHUNK_W-1:0]                         chunk;
  logic [2:0]                                 pick_path;
  logic [ENERGY_W-1:0]                        pick_energy;
  logic [BIN_W-1:0]                           pick_bin;
  logic [1:0]                                 pick_partition;
  logic [15:0]                                pick_base;
  logic [CHUNK_W-1:0]                         pick_chunk;

  // Merge each partition's answers into the set of their job
  // Partitions finish a job L cycles apart, so at most one answer meets a
  // set in any cycle, and partition order is kept for equal energies.
  for (genvar s = 0; s < PATH_SETS; s++) begin : g_set
    logic [PARTS-1:0]    hit;
    logic                insert;
    logic [1:0]          source;
    logic [CAND_W-1:0]   chosen;

    for (genvar p = 0; p < PARTS; p++) begin : g_hit
      assign hit[p] = entry_valid[p] & (entry_set[p] == 2'(s));
    end

    always_comb begin
      source = 2'd0;
      for (int p = PARTS - 1; p >= 0; p--) begin
        if (hit[p]) begin
          source = 2'(p);
        end
      end
    end

    assign insert = |hit;
    assign chosen = entry_data[source];

    // Register the chosen answer ahead of the comparison
    logic                 insert_q;
    logic                 restart_q;
    logic                 last_q;
    logic [CAND_W-1:0]    chosen_q;
    logic [1:0]           source_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        insert_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        insert_q <= insert;
        last_q <= hit[PARTS-1] & entry_last[PARTS-1];
      end
    end

    always_ff @(posedge clk) begin
      restart_q <= hit[0] & entry_first[0];
      if (insert) begin
        chosen_q <= chosen;
        source_q <= source;
      end
    end

    top_path_list u_list (
      .clk         (clk),
      .insert      (insert_q),
      .restart     (restart_q),
      .energy      (chosen_q[ENERGY_W-1:0]),
      .bin         (chosen_q[CAND_W-1:ENERGY_W]),
      .partition   (source_q),
      .energies    (set_energies[s]),
      .bin_numbers (set_bins[s]),
      .partitions  (set_partitions[s])
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        set_full[s] <= 1'b0;
      end else if (last_q) begin
        set_full[s] <= 1'b1;
      end else if (writing && write_path == 3'd7 && write_set == SET_W'(s)) begin
        set_full[s] <= 1'b0;
      end
    end

    // Check that the partitions of a job arrive in chain order, one at a time
    logic [1:0] next_part;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        next_part <= '0;
      end else if (insert && entry_last[source]) begin
        next_part <= source + 1'b1;
      end
    end

    always @(posedge clk) begin
      if (check_enable) begin
        assert ((hit & (hit - 1'b1)) == '0)
          else $error("two partitions meet path set %0d in one cycle", s);
        assert (!(insert && entry_first[source]) || source == next_part)
          else $error("path set %0d takes partition %0d out of order", s, source);
        assert (!insert_q || !set_full[s])
          else $error("path set %0d is still waiting for the path table", s);
      end
    end
  end

  // Write full sets into the path table in job order
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writing <= 1'b0;
      write_set <= '0;
      write_path <= '0;
      record_index <= '0;
    end else if (!writing) begin
      writing <= set_full[write_set];
      write_path <= '0;
    end else begin
      write_path <= write_path + 1'b1;
      if (write_path == 3'd7) begin
        writing <= 1'b0;
        write_set <= (write_set == SET_W'(PATH_SETS - 1)) ? '0 : write_set + 1'b1;
        record_index <= (record_index == JOB_W'(JOB_RECORDS - 1)) ? '0 : record_index + 1'b1;
      end
    end
  end

  // Pick each path with its base offset and a chunk of the job record
  // The record can move on to the next job as soon as the last path has
  // been picked, because the pick keeps what the write needs.
  assign write_energies = set_energies[write_set];
  assign write_bins = set_bins[write_set];
  assign write_partitions = set_partitions[write_set];
  assign path_energy = write_energies[write_path];
  assign path_bin = write_bins[write_path];
  assign path_partition = write_partitions[write_path];
  assign record_chunks = (PATHS*CHUNK_W)'(record_params);
  assign chunk = record_chunks[write_path*CHUNK_W +: CHUNK_W];
  assign record_done = writing & (write_path == 3'd7);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      write_valid <= writing;
      job_ready <= record_done;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      pick_path <= write_path;
      pick_energy <= path_energy;
      pick_bin <= path_bin;
      pick_partition <= path_partition;
      pick_base <= record_base[path_partition];
      pick_chunk <= chunk;
      job_slot <= record_slot;
    end
  end

  // Write the path
  assign path_offset = {pick_base, 1'b0} + OFFSET_W'(pick_bin);
  assign write_address = {job_slot, pick_path};
  assign write_data = {pick_chunk[CHUNK_W-1:8], pick_partition, pick_chunk[7:0], path_offset, pick_energy};

endmodule
