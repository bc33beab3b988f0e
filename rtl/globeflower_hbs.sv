// Globeflower-HBS top level

module globeflower_hbs
  import globeflower_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_cfg,
  input  logic                  rst_cfg_n,

  // Candidate stream
  input  logic                  cand_valid,
  output logic                  cand_ready,
  input  logic [CAND_WIDTH-1:0] cand_data,

  // Drain stream
  output logic                  drain_valid,
  input  logic                  drain_ready,
  output logic [DRAIN_WIDTH-1:0] drain_data,
  output logic                  drain_last,

  // AXI4-Lite
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  // Scan
  input  logic                  scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Synchronize both resets
  logic core_rst_n;
  logic cfg_rst_n;
  logic tile_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_sync_n(core_rst_n)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_pin_n (rst_cfg_n),
    .rst_sync_n(cfg_rst_n)
  );

  // Register the core reset once in the spine for the tiles
  always_ff @(posedge clk_core) begin
    tile_rst_n <= core_rst_n;
  end

  // Live settings
  logic [15:0]     focus_depth;
  logic [15:0]     coc_gain;
  logic [8:0]      radius_min;
  logic [8:0]      radius_max;
  logic [12:0]     centre_x;
  logic [12:0]     centre_y;
  logic [7:0]      cat_eye_gain;
  logic [7:0]      opacity;
  logic [32*12-1:0] gain_table;

  // Unit status
  logic intake_hold;
  logic bin_error_event;
  logic intake_idle;
  logic intake_commit_idle;
  logic boost_idle;
  logic sorter_idle;
  logic setup_idle;
  logic issue_idle;
  logic drain_idle;
  logic pipeline_idle;
  logic block_idle;
  logic [31:0] perf_issued;
  logic [31:0] perf_stalled;

  // Intake to boost
  logic        intake_valid;
  logic        intake_ready;
  logic        intake_end;
  logic [8:0]  intake_pos_x;
  logic [8:0]  intake_pos_y;
  logic [15:0] intake_depth;
  logic [9:0]  intake_red;
  logic [9:0]  intake_green;
  logic [9:0]  intake_blue;
  logic [4:0]  intake_clipped;
  logic [7:0]  intake_bin_x;
  logic [7:0]  intake_bin_y;
  logic        intake_error;
  logic [7:0]  intake_count;

  // Boost to sorter
  logic        boost_valid;
  logic        boost_ready;
  logic        boost_end;
  logic [8:0]  boost_pos_x;
  logic [8:0]  boost_pos_y;
  logic [15:0] boost_depth;
  logic [15:0] boost_red;
  logic [15:0] boost_green;
  logic [15:0] boost_blue;
  logic [7:0]  boost_bin_x;
  logic [7:0]  boost_bin_y;
  logic        boost_error;
  logic [7:0]  boost_count;

  // Sorter to setup
  logic        sorted_valid;
  logic        sorted_ready;
  logic        sorted_end;
  logic [8:0]  sorted_pos_x;
  logic [8:0]  sorted_pos_y;
  logic [15:0] sorted_depth;
  logic [15:0] sorted_red;
  logic [15:0] sorted_green;
  logic [15:0] sorted_blue;
  logic [7:0]  sorted_bin_x;
  logic [7:0]  sorted_bin_y;
  logic        sorted_error;
  logic [7:0]  sorted_count;

  // Setup to issue
  logic        sprite_valid;
  logic        sprite_ready;
  logic        sprite_end;
  logic [7:0]  sprite_bin_x;
  logic [7:0]  sprite_bin_y;
  logic        sprite_error;
  logic [7:0]  sprite_count;
  logic [11:0] sprite_cx;
  logic [11:0] sprite_cy;
  logic [11:0] sprite_ex;
  logic [11:0] sprite_ey;
  logic [15:0] sprite_inv_r2;
  logic [15:0] sprite_red;
  logic [15:0] sprite_green;
  logic [15:0] sprite_blue;
  logic        sprite_outside;
  logic [4:0]  sprite_x0;
  logic [4:0]  sprite_x1;

  // Issue, stall and drain
  logic                issue_valid;
  logic [BC_WIDTH-1:0] issue_data;
  logic                stall;
  logic [1:0]          conflict;
  logic                drain_start;
  logic [7:0]          drain_bin_x;
  logic [7:0]          drain_bin_y;
  logic                drain_error;
  logic [7:0]          drain_count;
  logic                drain_command_valid;
  logic [23:0]         drain_command;
  logic                drain_done;

  // Tile configuration bus
  logic                      cfg_valid;
  logic [CFG_ADDR_WIDTH-1:0] cfg_addr;
  logic [CFG_DATA_WIDTH-1:0] cfg_data;

  cand_intake u_cand_intake (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .hold           (intake_hold),
    .intake_valid   (intake_valid),
    .intake_ready   (intake_ready),
    .intake_end     (intake_end),
    .intake_pos_x   (intake_pos_x),
    .intake_pos_y   (intake_pos_y),
    .intake_depth   (intake_depth),
    .intake_red     (intake_red),
    .intake_green   (intake_green),
    .intake_blue    (intake_blue),
    .intake_clipped (intake_clipped),
    .intake_bin_x   (intake_bin_x),
    .intake_bin_y   (intake_bin_y),
    .intake_error   (intake_error),
    .intake_count   (intake_count),
    .bin_error_event(bin_error_event),
    .idle           (intake_idle),
    .commit_idle    (intake_commit_idle)
  );

  radiance_boost u_radiance_boost (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .gain_table    (gain_table),
    .intake_valid  (intake_valid),
    .intake_ready  (intake_ready),
    .intake_end    (intake_end),
    .intake_pos_x  (intake_pos_x),
    .intake_pos_y  (intake_pos_y),
    .intake_depth  (intake_depth),
    .intake_red    (intake_red),
    .intake_green  (intake_green),
    .intake_blue   (intake_blue),
    .intake_clipped(intake_clipped),
    .intake_bin_x  (intake_bin_x),
    .intake_bin_y  (intake_bin_y),
    .intake_error  (intake_error),
    .intake_count  (intake_count),
    .boost_valid   (boost_valid),
    .boost_ready   (boost_ready),
    .boost_end     (boost_end),
    .boost_pos_x   (boost_pos_x),
    .boost_pos_y   (boost_pos_y),
    .boost_depth   (boost_depth),
    .boost_red     (boost_red),
    .boost_green   (boost_green),
    .boost_blue    (boost_blue),
    .boost_bin_x   (boost_bin_x),
    .boost_bin_y   (boost_bin_y),
    .boost_error   (boost_error),
    .boost_count   (boost_count),
    .idle          (boost_idle)
  );

  depth_sorter u_depth_sorter (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .boost_valid (boost_valid),
    .boost_ready (boost_ready),
    .boost_end   (boost_end),
    .boost_pos_x (boost_pos_x),
    .boost_pos_y (boost_pos_y),
    .boost_depth (boost_depth),
    .boost_red   (boost_red),
    .boost_green (boost_green),
    .boost_blue  (boost_blue),
    .boost_bin_x (boost_bin_x),
    .boost_bin_y (boost_bin_y),
    .boost_error (boost_error),
    .boost_count (boost_count),
    .sorted_valid(sorted_valid),
    .sorted_ready(sorted_ready),
    .sorted_end  (sorted_end),
    .sorted_pos_x(sorted_pos_x),
    .sorted_pos_y(sorted_pos_y),
    .sorted_depth(sorted_depth),
    .sorted_red  (sorted_red),
    .sorted_green(sorted_green),
    .sorted_blue (sorted_blue),
    .sorted_bin_x(sorted_bin_x),
    .sorted_bin_y(sorted_bin_y),
    .sorted_error(sorted_error),
    .sorted_count(sorted_count),
    .idle        (sorter_idle)
  );

  sprite_setup u_sprite_setup (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sorted_valid  (sorted_valid),
    .sorted_ready  (sorted_ready),
    .sorted_end    (sorted_end),
    .sorted_pos_x  (sorted_pos_x),
    .sorted_pos_y  (sorted_pos_y),
    .sorted_depth  (sorted_depth),
    .sorted_red    (sorted_red),
    .sorted_green  (sorted_green),
    .sorted_blue   (sorted_blue),
    .sorted_bin_x  (sorted_bin_x),
    .sorted_bin_y  (sorted_bin_y),
    .sorted_error  (sorted_error),
    .sorted_count  (sorted_count),
    .focus_depth   (focus_depth),
    .coc_gain      (coc_gain),
    .radius_min    (radius_min),
    .radius_max    (radius_max),
    .centre_x      (centre_x),
    .centre_y      (centre_y),
    .cat_eye_gain  (cat_eye_gain),
    .sprite_valid  (sprite_valid),
    .sprite_ready  (sprite_ready),
    .sprite_end    (sprite_end),
    .sprite_bin_x  (sprite_bin_x),
    .sprite_bin_y  (sprite_bin_y),
    .sprite_error  (sprite_error),
    .sprite_count  (sprite_count),
    .sprite_cx     (sprite_cx),
    .sprite_cy     (sprite_cy),
    .sprite_ex     (sprite_ex),
    .sprite_ey     (sprite_ey),
    .sprite_inv_r2 (sprite_inv_r2),
    .sprite_red    (sprite_red),
    .sprite_green  (sprite_green),
    .sprite_blue   (sprite_blue),
    .sprite_outside(sprite_outside),
    .sprite_x0     (sprite_x0),
    .sprite_x1     (sprite_x1),
    .idle          (setup_idle)
  );

  pass_issue u_pass_issue (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .sprite_valid       (sprite_valid),
    .sprite_ready       (sprite_ready),
    .sprite_end         (sprite_end),
    .sprite_bin_x       (sprite_bin_x),
    .sprite_bin_y       (sprite_bin_y),
    .sprite_error       (sprite_error),
    .sprite_count       (sprite_count),
    .sprite_cx          (sprite_cx),
    .sprite_cy          (sprite_cy),
    .sprite_ex          (sprite_ex),
    .sprite_ey          (sprite_ey),
    .sprite_inv_r2      (sprite_inv_r2),
    .sprite_red         (sprite_red),
    .sprite_green       (sprite_green),
    .sprite_blue        (sprite_blue),
    .sprite_outside     (sprite_outside),
    .sprite_x0          (sprite_x0),
    .sprite_x1          (sprite_x1),
    .opacity            (opacity),
    .issue_valid        (issue_valid),
    .issue_data         (issue_data),
    .conflict           (conflict),
    .stall              (stall),
    .drain_start        (drain_start),
    .drain_bin_x        (drain_bin_x),
    .drain_bin_y        (drain_bin_y),
    .drain_error        (drain_error),
    .drain_count        (drain_count),
    .drain_command_valid(drain_command_valid),
    .drain_command      (drain_command),
    .drain_done         (drain_done),
    .perf_issued        (perf_issued),
    .perf_stalled       (perf_stalled),
    .idle               (issue_idle)
  );

  // Collect the east ends of the tile row chains
  logic [TILE_ROWS-1:0]             chain_east_valid;
  logic [TILE_ROWS*CHAIN_WIDTH-1:0] chain_east_data;

  drain_ctrl u_drain_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .drain_start        (drain_start),
    .drain_bin_x        (drain_bin_x),
    .drain_bin_y        (drain_bin_y),
    .drain_error        (drain_error),
    .drain_count        (drain_count),
    .drain_command_valid(drain_command_valid),
    .drain_command      (drain_command),
    .drain_done         (drain_done),
    .chain_valid        (chain_east_valid),
    .chain_data         (chain_east_data),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_data         (drain_data),
    .drain_last         (drain_last),
    .idle               (drain_idle)
  );

  assign pipeline_idle = intake_commit_idle && boost_idle && sorter_idle && setup_idle && issue_idle;
  assign block_idle = intake_idle && boost_idle && sorter_idle && setup_idle && issue_idle && drain_idle;

  axi_cfg u_axi_cfg (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (cfg_rst_n),
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .focus_depth    (focus_depth),
    .coc_gain       (coc_gain),
    .radius_min     (radius_min),
    .radius_max     (radius_max),
    .centre_x       (centre_x),
    .centre_y       (centre_y),
    .cat_eye_gain   (cat_eye_gain),
    .opacity        (opacity),
    .gain_table     (gain_table),
    .intake_hold    (intake_hold),
    .pipeline_idle  (pipeline_idle),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .block_idle     (block_idle),
    .bin_error_event(bin_error_event),
    .perf_issued    (perf_issued),
    .perf_stalled   (perf_stalled)
  );

  // Quadrant repeaters
  // Quadrant q holds tile rows 2*(q/2) and 2*(q/2)+1 and tile columns
  // 2*(q%2) and 2*(q%2)+1. The profile bus is registered beside the
  // broadcast because it reaches the same tiles, but it never stalls.
  logic [3:0]                quadrant_valid;
  logic [BC_WIDTH-1:0]       quadrant_data [4];
  logic [3:0]                quadrant_cfg_valid;
  logic [CFG_ADDR_WIDTH-1:0] quadrant_cfg_addr [4];
  logic [CFG_DATA_WIDTH-1:0] quadrant_cfg_data [4];

  for (genvar q = 0; q < 4; q++) begin : gen_quadrant
    logic                repeater_clk;
    logic                repeater_valid;
    logic [BC_WIDTH-1:0] repeater_data;

    clock_gate u_repeater_gate (
      .clk        (clk_core),
      .enable     (!stall),
      .test_enable(scan_en),
      .gated_clk  (repeater_clk)
    );

    always_ff @(posedge repeater_clk) begin
      if (!core_rst_n) begin
        repeater_valid <= 1'b0;
      end else begin
        repeater_valid <= issue_valid;
      end
    end

    always_ff @(posedge repeater_clk) begin
      repeater_data <= issue_data;
    end

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        quadrant_cfg_valid[q] <= 1'b0;
      end else begin
        quadrant_cfg_valid[q] <= cfg_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      quadrant_cfg_addr[q] <= cfg_addr;
      quadrant_cfg_data[q] <= cfg_data;
    end

    assign quadrant_valid[q] = repeater_valid;
    assign quadrant_data[q] = repeater_data;
  end

  // Combine the conflicts of all tiles
  logic [1:0] tile_conflict [TILES];

  always_comb begin
    conflict = 2'b00;
    for (int t = 0; t < TILES; t++) begin
      conflict = conflict | tile_conflict[t];
    end
  end

  // Tile row chains, west to east
  logic                   chain_valid [TILE_ROWS][TILE_COLUMNS];
  logic [CHAIN_WIDTH-1:0] chain_data [TILE_ROWS][TILE_COLUMNS];
  logic [TILE_SCAN_CHAINS-1:0] tile_scan_out [TILES];

  for (genvar r = 0; r < TILE_ROWS; r++) begin : gen_east_end
    assign chain_east_valid[r] = chain_valid[r][TILE_COLUMNS-1];
    assign chain_east_data[r*CHAIN_WIDTH +: CHAIN_WIDTH] = chain_data[r][TILE_COLUMNS-1];
  end

  // Tiles
  splat_tile u_tile_r0_c0 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd0),
    .tile_row       (2'd0),
    .bc_valid       (quadrant_valid[0]),
    .bc_data        (quadrant_data[0]),
    .stall          (stall),
    .conflict       (tile_conflict[0]),
    .cfg_valid      (quadrant_cfg_valid[0]),
    .cfg_addr       (quadrant_cfg_addr[0]),
    .cfg_data       (quadrant_cfg_data[0]),
    .chain_in_valid (1'b0),
    .chain_in_data  ('0),
    .chain_out_valid(chain_valid[0][0]),
    .chain_out_data (chain_data[0][0]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[0])
  );

  splat_tile u_tile_r0_c1 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd1),
    .tile_row       (2'd0),
    .bc_valid       (quadrant_valid[0]),
    .bc_data        (quadrant_data[0]),
    .stall          (stall),
    .conflict       (tile_conflict[1]),
    .cfg_valid      (quadrant_cfg_valid[0]),
    .cfg_addr       (quadrant_cfg_addr[0]),
    .cfg_data       (quadrant_cfg_data[0]),
    .chain_in_valid (chain_valid[0][0]),
    .chain_in_data  (chain_data[0][0]),
    .chain_out_valid(chain_valid[0][1]),
    .chain_out_data (chain_data[0][1]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[1])
  );

  splat_tile u_tile_r0_c2 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd2),
    .tile_row       (2'd0),
    .bc_valid       (quadrant_valid[1]),
    .bc_data        (quadrant_data[1]),
    .stall          (stall),
    .conflict       (tile_conflict[2]),
    .cfg_valid      (quadrant_cfg_valid[1]),
    .cfg_addr       (quadrant_cfg_addr[1]),
    .cfg_data       (quadrant_cfg_data[1]),
    .chain_in_valid (chain_valid[0][1]),
    .chain_in_data  (chain_data[0][1]),
    .chain_out_valid(chain_valid[0][2]),
    .chain_out_data (chain_data[0][2]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[2])
  );

  splat_tile u_tile_r0_c3 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd3),
    .tile_row       (2'd0),
    .bc_valid       (quadrant_valid[1]),
    .bc_data        (quadrant_data[1]),
    .stall          (stall),
    .conflict       (tile_conflict[3]),
    .cfg_valid      (quadrant_cfg_valid[1]),
    .cfg_addr       (quadrant_cfg_addr[1]),
    .cfg_data       (quadrant_cfg_data[1]),
    .chain_in_valid (chain_valid[0][2]),
    .chain_in_data  (chain_data[0][2]),
    .chain_out_valid(chain_valid[0][3]),
    .chain_out_data (chain_data[0][3]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[3])
  );

  splat_tile u_tile_r1_c0 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd0),
    .tile_row       (2'd1),
    .bc_valid       (quadrant_valid[0]),
    .bc_data        (quadrant_data[0]),
    .stall          (stall),
    .conflict       (tile_conflict[4]),
    .cfg_valid      (quadrant_cfg_valid[0]),
    .cfg_addr       (quadrant_cfg_addr[0]),
    .cfg_data       (quadrant_cfg_data[0]),
    .chain_in_valid (1'b0),
    .chain_in_data  ('0),
    .chain_out_valid(chain_valid[1][0]),
    .chain_out_data (chain_data[1][0]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[4])
  );

  splat_tile u_tile_r1_c1 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd1),
    .tile_row       (2'd1),
    .bc_valid       (quadrant_valid[0]),
    .bc_data        (quadrant_data[0]),
    .stall          (stall),
    .conflict       (tile_conflict[5]),
    .cfg_valid      (quadrant_cfg_valid[0]),
    .cfg_addr       (quadrant_cfg_addr[0]),
    .cfg_data       (quadrant_cfg_data[0]),
    .chain_in_valid (chain_valid[1][0]),
    .chain_in_data  (chain_data[1][0]),
    .chain_out_valid(chain_valid[1][1]),
    .chain_out_data (chain_data[1][1]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[5])
  );

  splat_tile u_tile_r1_c2 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd2),
    .tile_row       (2'd1),
    .bc_valid       (quadrant_valid[1]),
    .bc_data        (quadrant_data[1]),
    .stall          (stall),
    .conflict       (tile_conflict[6]),
    .cfg_valid      (quadrant_cfg_valid[1]),
    .cfg_addr       (quadrant_cfg_addr[1]),
    .cfg_data       (quadrant_cfg_data[1]),
    .chain_in_valid (chain_valid[1][1]),
    .chain_in_data  (chain_data[1][1]),
    .chain_out_valid(chain_valid[1][2]),
    .chain_out_data (chain_data[1][2]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[6])
  );

  splat_tile u_tile_r1_c3 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd3),
    .tile_row       (2'd1),
    .bc_valid       (quadrant_valid[1]),
    .bc_data        (quadrant_data[1]),
    .stall          (stall),
    .conflict       (tile_conflict[7]),
    .cfg_valid      (quadrant_cfg_valid[1]),
    .cfg_addr       (quadrant_cfg_addr[1]),
    .cfg_data       (quadrant_cfg_data[1]),
    .chain_in_valid (chain_valid[1][2]),
    .chain_in_data  (chain_data[1][2]),
    .chain_out_valid(chain_valid[1][3]),
    .chain_out_data (chain_data[1][3]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[7])
  );

  splat_tile u_tile_r2_c0 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd0),
    .tile_row       (2'd2),
    .bc_valid       (quadrant_valid[2]),
    .bc_data        (quadrant_data[2]),
    .stall          (stall),
    .conflict       (tile_conflict[8]),
    .cfg_valid      (quadrant_cfg_valid[2]),
    .cfg_addr       (quadrant_cfg_addr[2]),
    .cfg_data       (quadrant_cfg_data[2]),
    .chain_in_valid (1'b0),
    .chain_in_data  ('0),
    .chain_out_valid(chain_valid[2][0]),
    .chain_out_data (chain_data[2][0]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[8])
  );

  splat_tile u_tile_r2_c1 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd1),
    .tile_row       (2'd2),
    .bc_valid       (quadrant_valid[2]),
    .bc_data        (quadrant_data[2]),
    .stall          (stall),
    .conflict       (tile_conflict[9]),
    .cfg_valid      (quadrant_cfg_valid[2]),
    .cfg_addr       (quadrant_cfg_addr[2]),
    .cfg_data       (quadrant_cfg_data[2]),
    .chain_in_valid (chain_valid[2][0]),
    .chain_in_data  (chain_data[2][0]),
    .chain_out_valid(chain_valid[2][1]),
    .chain_out_data (chain_data[2][1]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[9])
  );

  splat_tile u_tile_r2_c2 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd2),
    .tile_row       (2'd2),
    .bc_valid       (quadrant_valid[3]),
    .bc_data        (quadrant_data[3]),
    .stall          (stall),
    .conflict       (tile_conflict[10]),
    .cfg_valid      (quadrant_cfg_valid[3]),
    .cfg_addr       (quadrant_cfg_addr[3]),
    .cfg_data       (quadrant_cfg_data[3]),
    .chain_in_valid (chain_valid[2][1]),
    .chain_in_data  (chain_data[2][1]),
    .chain_out_valid(chain_valid[2][2]),
    .chain_out_data (chain_data[2][2]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[10])
  );

  splat_tile u_tile_r2_c3 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd3),
    .tile_row       (2'd2),
    .bc_valid       (quadrant_valid[3]),
    .bc_data        (quadrant_data[3]),
    .stall          (stall),
    .conflict       (tile_conflict[11]),
    .cfg_valid      (quadrant_cfg_valid[3]),
    .cfg_addr       (quadrant_cfg_addr[3]),
    .cfg_data       (quadrant_cfg_data[3]),
    .chain_in_valid (chain_valid[2][2]),
    .chain_in_data  (chain_data[2][2]),
    .chain_out_valid(chain_valid[2][3]),
    .chain_out_data (chain_data[2][3]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[11])
  );

  splat_tile u_tile_r3_c0 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd0),
    .tile_row       (2'd3),
    .bc_valid       (quadrant_valid[2]),
    .bc_data        (quadrant_data[2]),
    .stall          (stall),
    .conflict       (tile_conflict[12]),
    .cfg_valid      (quadrant_cfg_valid[2]),
    .cfg_addr       (quadrant_cfg_addr[2]),
    .cfg_data       (quadrant_cfg_data[2]),
    .chain_in_valid (1'b0),
    .chain_in_data  ('0),
    .chain_out_valid(chain_valid[3][0]),
    .chain_out_data (chain_data[3][0]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[12])
  );

  splat_tile u_tile_r3_c1 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd1),
    .tile_row       (2'd3),
    .bc_valid       (quadrant_valid[2]),
    .bc_data        (quadrant_data[2]),
    .stall          (stall),
    .conflict       (tile_conflict[13]),
    .cfg_valid      (quadrant_cfg_valid[2]),
    .cfg_addr       (quadrant_cfg_addr[2]),
    .cfg_data       (quadrant_cfg_data[2]),
    .chain_in_valid (chain_valid[3][0]),
    .chain_in_data  (chain_data[3][0]),
    .chain_out_valid(chain_valid[3][1]),
    .chain_out_data (chain_data[3][1]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[13])
  );

  splat_tile u_tile_r3_c2 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd2),
    .tile_row       (2'd3),
    .bc_valid       (quadrant_valid[3]),
    .bc_data        (quadrant_data[3]),
    .stall          (stall),
    .conflict       (tile_conflict[14]),
    .cfg_valid      (quadrant_cfg_valid[3]),
    .cfg_addr       (quadrant_cfg_addr[3]),
    .cfg_data       (quadrant_cfg_data[3]),
    .chain_in_valid (chain_valid[3][1]),
    .chain_in_data  (chain_data[3][1]),
    .chain_out_valid(chain_valid[3][2]),
    .chain_out_data (chain_data[3][2]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[14])
  );

  splat_tile u_tile_r3_c3 (
    .clk_core       (clk_core),
    .rst_n          (tile_rst_n),
    .tile_col       (2'd3),
    .tile_row       (2'd3),
    .bc_valid       (quadrant_valid[3]),
    .bc_data        (quadrant_data[3]),
    .stall          (stall),
    .conflict       (tile_conflict[15]),
    .cfg_valid      (quadrant_cfg_valid[3]),
    .cfg_addr       (quadrant_cfg_addr[3]),
    .cfg_data       (quadrant_cfg_data[3]),
    .chain_in_valid (chain_valid[3][2]),
    .chain_in_data  (chain_data[3][2]),
    .chain_out_valid(chain_valid[3][3]),
    .chain_out_data (chain_data[3][3]),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (tile_scan_out[15])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
