// ------------------------------------------------------------------
// hts_top.sv: halftone separator with lanes and shared tables
// ------------------------------------------------------------------

module hts_top #(
    parameter int NUM_LANES = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,

    // Pixel input
    input  logic [NUM_LANES-1:0]      pix_valid,
    input  logic [36*NUM_LANES-1:0]   pix_data,
    output logic [NUM_LANES-1:0]      pix_ready,

    // Drop-code output
    output logic [NUM_LANES-1:0]      drop_valid,
    output logic [16*NUM_LANES-1:0]   drop_code,
    input  logic [NUM_LANES-1:0]      drop_ready,

    // Register port
    input  logic                      reg_clk,
    input  logic                      reg_rst_n,
    input  logic                      reg_req,
    input  logic                      reg_write,
    input  logic [11:0]               reg_addr,
    input  logic [31:0]               reg_wdata,
    output logic                      reg_ack,
    output logic [31:0]               reg_rdata,

    // Test
    input  logic                      scan_en,
    input  logic                      test_mode,
    input  logic [17:0]               scan_in,
    output logic [17:0]               scan_out
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic core_rst_n;
    logic port_rst_n;

    hts_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    hts_reset_sync u_reg_reset_sync (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (port_rst_n)
    );

    // ------------------------------------------------------------------
    // Register port and register file
    // ------------------------------------------------------------------

    logic        access_request;
    logic        access_write;
    logic [11:0] access_address;
    logic [29:0] access_write_data;
    logic [31:0] access_read_data;

    logic                        run;
    logic                        page_start;
    logic [NUM_LANES-1:0]        lane_busy;
    logic [NUM_LANES-1:0]        lane_plane_load;
    logic [NUM_LANES-1:0]        lane_select_load;
    logic [NUM_LANES-1:0]        lane_tetra_load;
    logic [NUM_LANES-1:0][2:0]   lane_plane_region;
    logic [NUM_LANES-1:0][137:0] lane_plane_coef;
    logic [NUM_LANES-1:0][5:0]   lane_tetra_select;
    logic [NUM_LANES-1:0][89:0]  lane_tetra_matrix;
    logic [NUM_LANES-1:0][143:0] lane_tetra_color;
    logic [NUM_LANES-1:0][63:0]  lane_tetra_code;

    hts_regport u_regport (
        .reg_clk           (reg_clk),
        .reg_rst_n         (port_rst_n),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    hts_regfile #(
        .NUM_LANES (NUM_LANES)
    ) u_regfile (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .run               (run),
        .page_start        (page_start),
        .lane_busy         (lane_busy),
        .lane_plane_load   (lane_plane_load),
        .lane_select_load  (lane_select_load),
        .lane_tetra_load   (lane_tetra_load),
        .lane_plane_region (lane_plane_region),
        .lane_plane_coef   (lane_plane_coef),
        .lane_tetra_select (lane_tetra_select),
        .lane_tetra_matrix (lane_tetra_matrix),
        .lane_tetra_color  (lane_tetra_color),
        .lane_tetra_code   (lane_tetra_code)
    );

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_lane
        hts_lane u_lane (
            .clk          (clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .pix_valid    (pix_valid[lane]),
            .pix_data     (pix_data[36*lane +: 36]),
            .pix_ready    (pix_ready[lane]),
            .drop_valid   (drop_valid[lane]),
            .drop_code    (drop_code[16*lane +: 16]),
            .drop_ready   (drop_ready[lane]),
            .run          (run),
            .page_start   (page_start),
            .busy         (lane_busy[lane]),
            .plane_load   (lane_plane_load[lane]),
            .select_load  (lane_select_load[lane]),
            .tetra_load   (lane_tetra_load[lane]),
            .plane_region (lane_plane_region[lane]),
            .plane_coef   (lane_plane_coef[lane]),
            .tetra_select (lane_tetra_select[lane]),
            .tetra_matrix (lane_tetra_matrix[lane]),
            .tetra_color  (lane_tetra_color[lane]),
            .tetra_code   (lane_tetra_code[lane])
        );
    end

    // ------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------

    // Chains are stitched after placement, which drives these outputs
    assign scan_out = '0;

endmodule
