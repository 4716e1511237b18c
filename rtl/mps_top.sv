// Cleome-MPS multipath searcher

module mps_top
  import mps_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    smp_valid,
  input  logic [SAMPLE_W-1:0]     smp_data,
  output logic                    smp_ready,
  input  logic                    cfg_valid,
  input  logic [63:0]             cfg_data,
  output logic                    cfg_ready,
  output logic                    rpt_valid,
  output logic [63:0]             rpt_data,
  input  logic                    rpt_ready,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int WORD_W = 4 * SAMPLE_W;
  localparam int ADDRESS_W = $clog2(BUFFER_CHIPS / 4);
  localparam int CHIP_W = ADDRESS_W + 2;
  localparam int COUNT_WORD_W = COUNT_W - 2;
  localparam int WINDOW_WORD_W = ADDRESS_W + 1;
  localparam int JOB_W = $clog2(JOB_RECORDS);
  localparam int QUEUE_W = 3;

  // Reset and sample input
  logic                               reset_n;
  logic                               port_open;
  logic                               check_enable;
  logic                               port_live;
  logic [COUNT_WORD_W-1:0]            fill_word;
  logic                               fill_step;
  logic                               filled;
  logic                               write_valid;
  logic [ADDRESS_W-1:0]               write_address;
  logic [WORD_W-1:0]                  write_word;
  logic                               hold_samples;
  logic                               window_start;
  logic [WINDOW_WORD_W-1:0]           window_distance;
  logic                               window_edge;
  logic                               window_end;
  logic                               window_free;
  logic                               window_free_next;

  // Pending job
  logic                               take;
  logic                               pending_valid;
  logic [CHIP_W-1:0]                  pending_chip;
  logic [CHIP_W-1:0]                  pending_pass_last;
  logic [1:0]                         pending_length_code;
  logic [PASSES_W-1:0]                pending_passes;
  logic [PASSES_W-1:0]                pending_passes_last;
  logic [ENERGY_W-1:0]                pending_threshold;
  logic [7:0]                         pending_separation;
  logic [3:0]                         pending_fingers;
  logic [SLOT_W-1:0]                  pending_slot;
  logic                               pending_profile;
  logic [PARTS-1:0][15:0]             pending_base;
  logic                               seed_copy;
  logic [PARTS-1:0][LFSR_W-1:0]       seed_x;
  logic [PARTS-1:0][LFSR_W-1:0]       seed_y;
  logic [PARTS-1:0][23:0]             seed_code_number;
  logic [PARTS-1:0][CODE_INDEX_W-1:0] seed_index;

  // Replay
  logic                               replay_free;
  logic                               read_valid;
  logic [ADDRESS_W-1:0]               read_address;
  logic [WORD_W-1:0]                  read_word;
  logic                               pass_load;
  logic                               look_ahead;
  logic                               job_mark;
  logic                               dl_first;
  logic                               dl_last;

  // Delay line, code and candidates at the partitions
  logic [PARTS-1:0][SAMPLE_W-1:0]     dl_sample;
  logic [PARTS-1:0][TAG_W-1:0]        dl_tag;
  logic [PARTS:0][SCAN_CHAINS-1:0]    scan_chain;
  logic [PARTS-1:0][3:0]              cg_code;
  logic [PARTS-1:0]                   cg_job;
  logic [PARTS-1:0][1:0]              cl_cmd;
  logic [PARTS-1:0]                   cl_valid;
  logic [PARTS-1:0][CAND_W-1:0]       cl_data;
  logic [PARTS-1:0]                   cl_done;

  // Readout, paths and reports
  logic [PARTS-1:0]                   entry_valid;
  logic [PARTS-1:0]                   entry_first;
  logic [PARTS-1:0]                   entry_last;
  logic [PARTS-1:0][1:0]              entry_set;
  logic [PARTS-1:0][CAND_W-1:0]       entry_data;
  logic [PARTS-1:0]                   profile_read;
  logic [PARTS-1:0]                   profile_valid;
  logic [JOB_W-1:0]                   record_index;
  logic                               record_done;
  logic [SLOT_W-1:0]                  record_slot;
  logic [PARTS-1:0][15:0]             record_base;
  logic [RECORD_W-1:0]                record_params;
  logic                               table_write;
  logic [7:0]                         table_write_address;
  logic [63:0]                        table_write_data;
  logic                               table_read;
  logic [7:0]                         table_read_address;
  logic                               table_read_grant;
  logic                               table_read_done;
  logic [63:0]                        table_read_data;
  logic                               job_ready;
  logic [SLOT_W-1:0]                  job_slot;
  logic                               push;
  logic [63:0]                        push_word;
  logic                               push_last;
  logic [QUEUE_W-1:0]                 queue_count;
  logic                               error_valid;
  logic [3:0]                         error_code;
  logic [3:0]                         error_type;
  logic                               error_sent;
  logic                               job_end_sent;
  logic [SLOT_W-1:0]                  job_end_slot;
  logic                               profile_sent;

  // Reset
  top_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset_n   (reset_n),
    .port_open (port_open),
    .port_live (port_live)
  );

  // Keep the assertions off while rst_n is low, since from a power-up state
  // port_open can be 1 at the first edge of reset
  assign check_enable = port_open & rst_n;

  // Samples
  top_sample_input u_sample_input (
    .clk              (clk),
    .reset_n          (reset_n),
    .check_enable     (check_enable),
    .port_open        (port_open),
    .port_live        (port_live),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_ready        (smp_ready),
    .fill_word        (fill_word),
    .fill_step        (fill_step),
    .filled           (filled),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_word       (write_word),
    .hold             (hold_samples),
    .window_start     (window_start),
    .window_distance  (window_distance),
    .window_edge      (window_edge),
    .window_end       (window_end),
    .window_free      (window_free),
    .window_free_next (window_free_next)
  );

  top_sample_buffer u_sample_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_word    (write_word),
    .read_word     (read_word)
  );

  // Configuration
  top_config u_config (
    .clk                 (clk),
    .reset_n             (reset_n),
    .check_enable        (check_enable),
    .port_open           (port_open),
    .port_live           (port_live),
    .cfg_valid           (cfg_valid),
    .cfg_data            (cfg_data),
    .cfg_ready           (cfg_ready),
    .fill_word           (fill_word),
    .fill_step           (fill_step),
    .filled              (filled),
    .window_free         (window_free),
    .window_free_next    (window_free_next),
    .hold_samples        (hold_samples),
    .window_start        (window_start),
    .window_distance     (window_distance),
    .window_edge         (window_edge),
    .error_valid         (error_valid),
    .error_code          (error_code),
    .error_type          (error_type),
    .error_sent          (error_sent),
    .take                (take),
    .pending_valid       (pending_valid),
    .pending_chip        (pending_chip),
    .pending_pass_last   (pending_pass_last),
    .pending_length_code (pending_length_code),
    .pending_passes      (pending_passes),
    .pending_passes_last (pending_passes_last),
    .pending_threshold   (pending_threshold),
    .pending_separation  (pending_separation),
    .pending_fingers     (pending_fingers),
    .pending_slot        (pending_slot),
    .pending_profile     (pending_profile),
    .pending_base        (pending_base),
    .seed_copy           (seed_copy),
    .seed_x              (seed_x),
    .seed_y              (seed_y),
    .seed_code_number    (seed_code_number),
    .seed_index          (seed_index)
  );

  // Job control
  top_job_control u_job_control (
    .clk                (clk),
    .reset_n            (reset_n),
    .check_enable       (check_enable),
    .pending_valid      (pending_valid),
    .pending_slot       (pending_slot),
    .pending_profile    (pending_profile),
    .pending_threshold  (pending_threshold),
    .pending_separation (pending_separation),
    .pending_fingers    (pending_fingers),
    .pending_passes     (pending_passes),
    .pending_base       (pending_base),
    .replay_free        (replay_free),
    .take               (take),
    .dl_first           (dl_first),
    .dl_last            (dl_last),
    .job_end_sent       (job_end_sent),
    .job_end_slot       (job_end_slot),
    .profile_sent       (profile_sent),
    .record_index       (record_index),
    .record_done        (record_done),
    .record_slot        (record_slot),
    .record_base        (record_base),
    .record_params      (record_params)
  );

  // Replay
  top_replay u_replay (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (take),
    .start_chip   (pending_chip),
    .pass_last    (pending_pass_last),
    .length_code  (pending_length_code),
    .passes_last  (pending_passes_last),
    .free         (replay_free),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_word    (read_word),
    .pass_load    (pass_load),
    .look_ahead   (look_ahead),
    .job_mark     (job_mark),
    .window_end   (window_end),
    .dl_sample    (dl_sample[0]),
    .dl_tag       (dl_tag[0]),
    .dl_first     (dl_first),
    .dl_last      (dl_last)
  );

  // Code generators and candidate readers, one per partition
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    top_code_gen #(
      .DELAY (p * LANES)
    ) u_code_gen (
      .clk              (clk),
      .reset_n          (reset_n),
      .seed_copy        (seed_copy),
      .seed_load        (take),
      .seed_x           (seed_x[p]),
      .seed_y           (seed_y[p]),
      .seed_code_number (seed_code_number[p]),
      .seed_index       (seed_index[p]),
      .pass_load        (pass_load),
      .look_ahead       (look_ahead),
      .job_mark         (job_mark),
      .cg_code          (cg_code[p]),
      .cg_job           (cg_job[p])
    );

    top_candidate_reader u_reader (
      .clk           (clk),
      .reset_n       (reset_n),
      .check_enable  (check_enable),
      .cl_done       (cl_done[p]),
      .cl_valid      (cl_valid[p]),
      .cl_data       (cl_data[p]),
      .cl_cmd        (cl_cmd[p]),
      .profile_read  (profile_read[p]),
      .profile_valid (profile_valid[p]),
      .entry_valid   (entry_valid[p]),
      .entry_first   (entry_first[p]),
      .entry_last    (entry_last[p]),
      .entry_set     (entry_set[p]),
      .entry_data    (entry_data[p]),
      .job_mark      (cg_job[p])
    );
  end

  // Partitions in chain order
  // Each dl_out drives the next dl_in directly, because a stage added in a
  // hop would shift every later offset. The scan chains follow the same
  // order, and the flow puts the top's own chains ahead of u_part0.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[PARTS];

  mps_part u_part0 (
    .clk           (clk),
    .rst_n         (reset_n),
    .dl_in_sample  (dl_sample[0]),
    .dl_in_tag     (dl_tag[0]),
    .dl_out_sample (dl_sample[1]),
    .dl_out_tag    (dl_tag[1]),
    .cg_code       (cg_code[0]),
    .cg_job        (cg_job[0]),
    .cl_cmd        (cl_cmd[0]),
    .cl_valid      (cl_valid[0]),
    .cl_data       (cl_data[0]),
    .cl_done       (cl_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  mps_part u_part1 (
    .clk           (clk),
    .rst_n         (reset_n),
    .dl_in_sample  (dl_sample[1]),
    .dl_in_tag     (dl_tag[1]),
    .dl_out_sample (dl_sample[2]),
    .dl_out_tag    (dl_tag[2]),
    .cg_code       (cg_code[1]),
    .cg_job        (cg_job[1]),
    .cl_cmd        (cl_cmd[1]),
    .cl_valid      (cl_valid[1]),
    .cl_data       (cl_data[1]),
    .cl_done       (cl_done[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  mps_part u_part2 (
    .clk           (clk),
    .rst_n         (reset_n),
    .dl_in_sample  (dl_sample[2]),
    .dl_in_tag     (dl_tag[2]),
    .dl_out_sample (dl_sample[3]),
    .dl_out_tag    (dl_tag[3]),
    .cg_code       (cg_code[2]),
    .cg_job        (cg_job[2]),
    .cl_cmd        (cl_cmd[2]),
    .cl_valid      (cl_valid[2]),
    .cl_data       (cl_data[2]),
    .cl_done       (cl_done[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  // The chain ends at u_part3, whose dl_out is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  mps_part u_part3 (
    .clk           (clk),
    .rst_n         (reset_n),
    .dl_in_sample  (dl_sample[3]),
    .dl_in_tag     (dl_tag[3]),
    .dl_out_sample (),
    .dl_out_tag    (),
    .cg_code       (cg_code[3]),
    .cg_job        (cg_job[3]),
    .cl_cmd        (cl_cmd[3]),
    .cl_valid      (cl_valid[3]),
    .cl_data       (cl_data[3]),
    .cl_done       (cl_done[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Peak sorter and path table
  top_peak_sort u_peak_sort (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .entry_valid   (entry_valid),
    .entry_first   (entry_first),
    .entry_last    (entry_last),
    .entry_set     (entry_set),
    .entry_data    (entry_data),
    .record_index  (record_index),
    .record_done   (record_done),
    .record_slot   (record_slot),
    .record_base   (record_base),
    .record_params (record_params),
    .write_valid   (table_write),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .job_ready     (job_ready),
    .job_slot      (job_slot)
  );

  top_path_table u_path_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .write_valid   (table_write),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .read_valid    (table_read),
    .read_address  (table_read_address),
    .read_grant    (table_read_grant),
    .read_done     (table_read_done),
    .read_data     (table_read_data)
  );

  // Finger assignment and reports
  top_fingers u_fingers (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .job_ready     (job_ready),
    .job_slot      (job_slot),
    .read_valid    (table_read),
    .read_address  (table_read_address),
    .read_grant    (table_read_grant),
    .read_done     (table_read_done),
    .read_data     (table_read_data),
    .profile_read  (profile_read),
    .profile_valid (profile_valid),
    .profile_data  (entry_data),
    .queue_count   (queue_count),
    .push          (push),
    .push_word     (push_word),
    .push_last     (push_last)
  );

  top_reports u_reports (
    .clk          (clk),
    .reset_n      (reset_n),
    .check_enable (check_enable),
    .port_live    (port_live),
    .push         (push),
    .push_word    (push_word),
    .push_last    (push_last),
    .queue_count  (queue_count),
    .error_valid  (error_valid),
    .error_code   (error_code),
    .error_type   (error_type),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready),
    .error_sent   (error_sent),
    .job_end_sent (job_end_sent),
    .job_end_slot (job_end_slot),
    .profile_sent (profile_sent)
  );

endmodule
