// A-scan pipeline top

module ascan #(
  parameter int TAPS = 6
) (
  input  logic        cam_clk,
  input  logic        cam_rst_n,
  input  logic [23:0] cam_pixel,
  input  logic        cam_line_valid,
  input  logic        cam_frame_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [15:0] bin_value,
  output logic [8:0]  bin_index,
  output logic [15:0] bin_tag,
  output logic        bin_valid,
  input  logic        bin_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int INFO_W = 42;

  // reset synchronizers and memory access enables
  logic cam_rst_sync_n;
  logic cam_mem_access;
  logic core_rst_sync_n;
  logic core_mem_access;

  reset_sync u_cam_reset (
    .clk       (cam_clk),
    .rst_n_in  (cam_rst_n),
    .test_mode (test_mode),
    .access_en (cam_mem_access),
    .rst_n_out (cam_rst_sync_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .access_en (core_mem_access),
    .rst_n_out (core_rst_sync_n)
  );

  // camera ingest
  logic        ingest_valid;
  logic        ingest_packet;
  logic        ingest_first;
  logic [9:0]  ingest_index;
  logic [23:0] ingest_data;
  logic        ingest_end;
  logic        ingest_ok;
  logic [15:0] ingest_tag;
  logic [7:0]  bg_step;
  logic        reseed;
  logic        resume;
  logic        packet_dropped;

  cam_ingest u_cam_ingest (
    .clk             (cam_clk),
    .rst_n           (cam_rst_sync_n),
    .cam_pixel       (cam_pixel),
    .cam_line_valid  (cam_line_valid),
    .cam_frame_valid (cam_frame_valid),
    .out_valid       (ingest_valid),
    .out_packet      (ingest_packet),
    .out_first       (ingest_first),
    .out_index       (ingest_index),
    .out_data        (ingest_data),
    .out_end         (ingest_end),
    .out_ok          (ingest_ok),
    .out_tag         (ingest_tag),
    .bg_step         (bg_step),
    .reseed          (reseed),
    .resume          (resume),
    .packet_dropped  (packet_dropped)
  );

  // background
  logic        sample_valid;
  logic        sample_packet;
  logic        sample_first;
  logic [9:0]  sample_index;
  logic [31:0] sample_data;
  logic        sample_end;
  logic        sample_ok;
  logic [15:0] sample_tag;

  bg_median u_bg_median (
    .clk        (cam_clk),
    .rst_n      (cam_rst_sync_n),
    .mem_access (cam_mem_access),
    .bg_step    (bg_step),
    .reseed     (reseed),
    .in_valid   (ingest_valid),
    .in_packet  (ingest_packet),
    .in_first   (ingest_first),
    .in_index   (ingest_index),
    .in_data    (ingest_data),
    .in_end     (ingest_end),
    .in_ok      (ingest_ok),
    .in_tag     (ingest_tag),
    .out_valid  (sample_valid),
    .out_packet (sample_packet),
    .out_first  (sample_first),
    .out_index  (sample_index),
    .out_data   (sample_data),
    .out_end    (sample_end),
    .out_ok     (sample_ok),
    .out_tag    (sample_tag)
  );

  // bank writer and its handoff flags
  logic [3:0]       bank_write_en;
  logic [7:0]       bank_write_addr;
  logic [31:0]      bank_write_data;
  logic [1:0]       half_full;
  logic [1:0]       half_taken;
  logic [1:0]       desc_packet;
  logic [1:0][25:0] desc_sum;
  logic [1:0][15:0] desc_tag;
  logic [1:0][1:0]  desc_seq;

  line_writer u_line_writer (
    .clk             (cam_clk),
    .rst_n           (cam_rst_sync_n),
    .in_valid        (sample_valid),
    .in_packet       (sample_packet),
    .in_first        (sample_first),
    .in_index        (sample_index),
    .in_data         (sample_data),
    .in_end          (sample_end),
    .in_ok           (sample_ok),
    .in_tag          (sample_tag),
    .packet_dropped  (packet_dropped),
    .resume          (resume),
    .bank_write_en   (bank_write_en),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .full            (half_full),
    .taken           (half_taken),
    .desc_packet     (desc_packet),
    .desc_sum        (desc_sum),
    .desc_tag        (desc_tag),
    .desc_seq        (desc_seq)
  );

  // line banks, written on cam_clk and read on core_clk
  logic [3:0]       bank_read_en;
  logic [3:0][7:0]  bank_read_addr;
  logic [3:0][31:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_2p_256x32 u_bank (
      .write_clk    (cam_clk),
      .write_access (cam_mem_access),
      .write_en     (bank_write_en[bank]),
      .write_addr   (bank_write_addr),
      .write_data   (bank_write_data),
      .read_clk     (core_clk),
      .read_access  (core_mem_access),
      .read_en      (bank_read_en[bank]),
      .read_addr    (bank_read_addr[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  // advance copies, one per consumer
  logic [7:0] advance;

  // core registers and table writes
  logic              packet_valid;
  logic              packet_first;
  logic              packet_last;
  logic [23:0]       packet_word;
  logic [47:0]       reg_x0;
  logic [47:0]       reg_d1;
  logic [47:0]       reg_d2;
  logic [47:0]       reg_d3;
  logic [8:0]        reg_zero_bins;
  logic              reg_mean_enable;
  logic              phase_write_en;
  logic [5:0]        phase_write_addr;
  logic              disp_write_en;
  logic [8:0]        disp_write_addr;
  logic [63:0]       table_write_data;

  core_config u_core_config (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .pkt_valid        (packet_valid),
    .pkt_first        (packet_first),
    .pkt_last         (packet_last),
    .pkt_word         (packet_word),
    .reg_x0           (reg_x0),
    .reg_d1           (reg_d1),
    .reg_d2           (reg_d2),
    .reg_d3           (reg_d3),
    .reg_zero_bins    (reg_zero_bins),
    .reg_mean_enable  (reg_mean_enable),
    .phase_write_en   (phase_write_en),
    .phase_write_addr (phase_write_addr),
    .disp_write_en    (disp_write_en),
    .disp_write_addr  (disp_write_addr),
    .table_write_data (table_write_data)
  );

  // line reader
  logic              gather_read_en;
  logic [3:0][7:0]   gather_read_addr;
  logic              gather_done;
  logic              line_valid;
  logic              line_first;
  logic              line_last;
  logic [INFO_W-1:0] line_info;
  logic              kremap_idle;
  logic              interp_idle;
  logic              disp_idle;

  line_reader u_line_reader (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .advance          (advance[0]),
    .full             (half_full),
    .taken            (half_taken),
    .desc_packet      (desc_packet),
    .desc_sum         (desc_sum),
    .desc_tag         (desc_tag),
    .desc_seq         (desc_seq),
    .reg_zero_bins    (reg_zero_bins),
    .reg_mean_enable  (reg_mean_enable),
    .pipeline_idle    (kremap_idle & interp_idle & disp_idle),
    .gather_read_en   (gather_read_en),
    .gather_read_addr (gather_read_addr),
    .gather_done      (gather_done),
    .bank_read_en     (bank_read_en),
    .bank_read_addr   (bank_read_addr),
    .bank_read_data   (bank_read_data),
    .out_valid        (line_valid),
    .out_first        (line_first),
    .out_last         (line_last),
    .out_info         (line_info),
    .pkt_valid        (packet_valid),
    .pkt_first        (packet_first),
    .pkt_last         (packet_last),
    .pkt_word         (packet_word)
  );

  // sample positions
  logic              position_valid;
  logic              position_first;
  logic              position_last;
  logic [INFO_W-1:0] position_info;
  logic [12:0]       position_base;
  logic [5:0]        position_phase;

  kremap #(
    .TAPS (TAPS)
  ) u_kremap (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .advance   (advance[1]),
    .scan_en   (scan_en),
    .reg_x0    (reg_x0),
    .reg_d1    (reg_d1),
    .reg_d2    (reg_d2),
    .reg_d3    (reg_d3),
    .in_valid  (line_valid),
    .in_first  (line_first),
    .in_last   (line_last),
    .in_info   (line_info),
    .out_valid (position_valid),
    .out_first (position_first),
    .out_last  (position_last),
    .out_info  (position_info),
    .out_base  (position_base),
    .out_phase (position_phase),
    .idle      (kremap_idle)
  );

  // gather and interpolation
  logic              interp_valid;
  logic              interp_first;
  logic              interp_last;
  logic [INFO_W-1:0] interp_info;
  logic [15:0]       interp_sample;

  interpolator #(
    .TAPS (TAPS)
  ) u_interpolator (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .mem_access       (core_mem_access),
    .advance          (advance[2]),
    .scan_en          (scan_en),
    .in_valid         (position_valid),
    .in_first         (position_first),
    .in_last          (position_last),
    .in_info          (position_info),
    .in_base          (position_base),
    .in_phase         (position_phase),
    .gather_read_en   (gather_read_en),
    .gather_read_addr (gather_read_addr),
    .gather_done      (gather_done),
    .bank_read_data   (bank_read_data),
    .phase_write_en   (phase_write_en),
    .phase_write_addr (phase_write_addr),
    .table_write_data (table_write_data),
    .out_valid        (interp_valid),
    .out_first        (interp_first),
    .out_last         (interp_last),
    .out_info         (interp_info),
    .out_sample       (interp_sample),
    .idle             (interp_idle)
  );

  // dispersion phasor
  logic              complex_valid;
  logic              complex_first;
  logic              complex_last;
  logic [INFO_W-1:0] complex_info;
  logic [13:0]       complex_re;
  logic [13:0]       complex_im;

  dispersion u_dispersion (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .mem_access       (core_mem_access),
    .advance          (advance[3]),
    .scan_en          (scan_en),
    .in_valid         (interp_valid),
    .in_first         (interp_first),
    .in_last          (interp_last),
    .in_info          (interp_info),
    .in_sample        (interp_sample),
    .disp_write_en    (disp_write_en),
    .disp_write_addr  (disp_write_addr),
    .table_write_data (table_write_data),
    .out_valid        (complex_valid),
    .out_first        (complex_first),
    .out_last         (complex_last),
    .out_info         (complex_info),
    .out_re           (complex_re),
    .out_im           (complex_im),
    .idle             (disp_idle)
  );

  // FFT
  logic              spectrum_valid;
  logic              spectrum_first;
  logic              spectrum_last;
  logic [9:0]        spectrum_index;
  logic [INFO_W-1:0] spectrum_info;
  logic [13:0]       spectrum_re;
  logic [13:0]       spectrum_im;

  fft u_fft (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .mem_access (core_mem_access),
    .advance    (advance[6:4]),
    .scan_en    (scan_en),
    .in_valid   (complex_valid),
    .in_first   (complex_first),
    .in_last    (complex_last),
    .in_info    (complex_info),
    .in_re      (complex_re),
    .in_im      (complex_im),
    .out_valid  (spectrum_valid),
    .out_first  (spectrum_first),
    .out_last   (spectrum_last),
    .out_index  (spectrum_index),
    .out_info   (spectrum_info),
    .out_re     (spectrum_re),
    .out_im     (spectrum_im)
  );

  // log magnitude of the positive bins
  logic        magnitude_valid;
  logic        magnitude_last;
  logic [15:0] magnitude_value;
  logic [8:0]  magnitude_bin;
  logic [15:0] magnitude_tag;

  log_magnitude u_log_magnitude (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .advance   (advance[7]),
    .in_valid  (spectrum_valid),
    .in_first  (spectrum_first),
    .in_last   (spectrum_last),
    .in_index  (spectrum_index),
    .in_info   (spectrum_info),
    .in_re     (spectrum_re),
    .in_im     (spectrum_im),
    .out_valid (magnitude_valid),
    .out_last  (magnitude_last),
    .out_value (magnitude_value),
    .out_bin   (magnitude_bin),
    .out_tag   (magnitude_tag)
  );

  // bin FIFO and port
  bin_output u_bin_output (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (magnitude_valid),
    .in_last   (magnitude_last),
    .in_value  (magnitude_value),
    .in_bin    (magnitude_bin),
    .in_tag    (magnitude_tag),
    .bin_value (bin_value),
    .bin_index (bin_index),
    .bin_tag   (bin_tag),
    .bin_valid (bin_valid),
    .bin_ready (bin_ready),
    .advance   (advance)
  );

  // Scan chains are stitched in the layout; the RTL holds their ports only.
  assign scan_out = '0;

endmodule
