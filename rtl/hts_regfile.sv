// ------------------------------------------------------------------
// hts_regfile.sv: table registers, control and lane read ports
// ------------------------------------------------------------------

module hts_regfile #(
    parameter int NUM_LANES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // Access from the register port
    input  logic                        access_request,
    input  logic                        access_write,
    input  logic [11:0]                 access_address,
    input  logic [29:0]                 access_write_data,
    output logic [31:0]                 access_read_data,

    // Control and status
    output logic                        run,
    output logic                        page_start,
    input  logic [NUM_LANES-1:0]        lane_busy,

    // Lane read ports
    input  logic [NUM_LANES-1:0]        lane_plane_load,
    input  logic [NUM_LANES-1:0]        lane_select_load,
    input  logic [NUM_LANES-1:0]        lane_tetra_load,
    input  logic [NUM_LANES-1:0][2:0]   lane_plane_region,
    output logic [NUM_LANES-1:0][137:0] lane_plane_coef,
    input  logic [NUM_LANES-1:0][5:0]   lane_tetra_select,
    output logic [NUM_LANES-1:0][89:0]  lane_tetra_matrix,
    output logic [NUM_LANES-1:0][143:0] lane_tetra_color,
    output logic [NUM_LANES-1:0][63:0]  lane_tetra_code
);

    localparam int REGIONS        = 6;
    localparam int REGION_PLANES  = 3;
    localparam int OUTCOMES       = 8;
    localparam int PLANES         = REGIONS * REGION_PLANES;
    localparam int MAPS           = REGIONS * OUTCOMES;
    localparam int TETRAS         = 24;
    localparam int ROWS           = 3;
    localparam int TETRA_VERTICES = 4;
    localparam int VERTICES       = 16;

    localparam logic [31:0] ID_VALUE  = 32'h4854_5300 + 32'(NUM_LANES);
    localparam logic [4:0]  TETRA_MAX = 5'd23;

    // Address groups of address bits 11:8
    localparam int GROUP_CONTROL = 0;
    localparam int GROUP_PLANE   = 1;
    localparam int GROUP_MAP     = 2;
    localparam int GROUP_TETRA   = 3;
    localparam int GROUP_MATRIX  = 4;
    localparam int GROUP_VERTEX  = 5;
    localparam int GROUPS        = 6;

    localparam int OFFSET_CTRL   = 0;
    localparam int OFFSET_STATUS = 1;
    localparam int OFFSET_ID     = 2;

    // Word offsets 0 to 95 are decoded as offset[6:3] and offset[2:0]
    localparam int WORDS      = 4 * TETRAS;
    localparam int WORD_LOWS  = 8;
    localparam int WORD_HIGHS = WORDS / WORD_LOWS;

    localparam int WRITE_BITS = 30;

    // ------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------

    logic [3:0] group;
    logic [7:0] offset;
    logic       write_request;
    logic       read_request;
    logic       any_busy;
    logic       tables_open;
    logic       table_write;
    logic       control_write;
    logic       run_q;
    logic       page_start_q;

    assign group  = access_address[11:8];
    assign offset = access_address[7:0];

    assign write_request = access_request & access_write;
    assign read_request  = access_request & !access_write;

    assign any_busy    = |lane_busy;
    assign tables_open = !run_q & !any_busy;
    assign table_write = write_request & tables_open;

    assign control_write = write_request & (group == 4'(GROUP_CONTROL)) & (offset == 8'(OFFSET_CTRL));

    // ------------------------------------------------------------------
    // Access stage
    // ------------------------------------------------------------------

    // The group and the two halves of the offset are registered one-hot
    // with the write data, so that the table words' clock gates, their data
    // and the read selects start from registers inside the file. Table
    // words therefore load one cycle after the access.
    logic                  access_clock;
    logic [GROUPS-1:0]     access_group;
    logic [WORD_HIGHS-1:0] word_high;
    logic [WORD_LOWS-1:0]  word_low;
    logic [GROUPS-1:0]     access_group_q;
    logic [WORD_HIGHS-1:0] word_high_q;
    logic [WORD_LOWS-1:0]  word_low_q;
    logic [WRITE_BITS-1:0] write_data_q;
    logic                  table_write_q;
    logic                  read_select_q;
    logic                  read_merge_q;

    // Offsets from 128 name no word in any group
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            access_group[g] = (group == 4'(g)) & !offset[7];
        end
        for (int h = 0; h < WORD_HIGHS; h++) begin
            word_high[h] = (offset[6:3] == 4'(h));
        end
        for (int l = 0; l < WORD_LOWS; l++) begin
            word_low[l] = (offset[2:0] == 3'(l));
        end
    end

    hts_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access_request),
        .test_enable (scan_en),
        .gated_clk   (access_clock)
    );

    always_ff @(posedge access_clock) begin
        access_group_q <= access_group;
        word_high_q    <= word_high;
        word_low_q     <= word_low;
        write_data_q   <= access_write_data[WRITE_BITS-1:0];
    end

    // Stage pulses of a table write and of a read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_write_q <= 1'b0;
            read_select_q <= 1'b0;
            read_merge_q  <= 1'b0;
        end else begin
            table_write_q <= table_write;
            read_select_q <= read_request;
            read_merge_q  <= read_select_q;
        end
    end

    // ------------------------------------------------------------------
    // Control register
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
        end else if (control_write) begin
            run_q <= access_write_data[0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_start_q <= 1'b0;
        end else begin
            page_start_q <= control_write & access_write_data[1] & !access_write_data[0] & !any_busy;
        end
    end

    // A pixel taken on the edge of the write makes its lane busy in the
    // pulse's cycle, so the pulse is held back then and the page start is
    // ignored as for a busy lane.
    assign run        = run_q;
    assign page_start = page_start_q & !any_busy;

    // ------------------------------------------------------------------
    // Table words
    // ------------------------------------------------------------------

    logic [PLANES-1:0][23:0]           plane_a;
    logic [PLANES-1:0][21:0]           plane_d;
    logic [MAPS-1:0][4:0]              map;
    logic [TETRAS-1:0][15:0]           tetra;
    logic [TETRAS-1:0][ROWS-1:0][29:0] matrix;
    logic [VERTICES-1:0][23:0]         vertex_c;
    logic [VERTICES-1:0][27:0]         vertex_d;

    logic [WORDS-1:0] word_select;
    logic [4:0]       map_write_value;

    // Word of the registered offset
    always_comb begin
        for (int w = 0; w < WORDS; w++) begin
            word_select[w] = word_high_q[w / WORD_LOWS] & word_low_q[w % WORD_LOWS];
        end
    end

    // Map entries above the last tetrahedron
    assign map_write_value = (write_data_q[4:3] == 2'b11) ? TETRA_MAX : write_data_q[4:0];

    // Planes
    for (genvar p = 0; p < PLANES; p++) begin : gen_plane
        logic        enable_a;
        logic        enable_d;
        logic        clock_a;
        logic        clock_d;
        logic [23:0] a_q;
        logic [21:0] d_q;

        assign enable_a = table_write_q & access_group_q[GROUP_PLANE] & word_select[2 * p];
        assign enable_d = table_write_q & access_group_q[GROUP_PLANE] & word_select[2 * p + 1];

        hts_clock_gate u_gate_a (
            .clk         (clk),
            .enable      (enable_a),
            .test_enable (scan_en),
            .gated_clk   (clock_a)
        );

        hts_clock_gate u_gate_d (
            .clk         (clk),
            .enable      (enable_d),
            .test_enable (scan_en),
            .gated_clk   (clock_d)
        );

        always_ff @(posedge clock_a or negedge rst_n) begin
            if (!rst_n) begin
                a_q <= '0;
            end else begin
                a_q <= write_data_q[23:0];
            end
        end

        always_ff @(posedge clock_d or negedge rst_n) begin
            if (!rst_n) begin
                d_q <= '0;
            end else begin
                d_q <= write_data_q[21:0];
            end
        end

        assign plane_a[p] = a_q;
        assign plane_d[p] = d_q;
    end

    // Region to tetrahedron map
    for (genvar m = 0; m < MAPS; m++) begin : gen_map
        logic       enable;
        logic       clock;
        logic [4:0] entry_q;

        assign enable = table_write_q & access_group_q[GROUP_MAP] & word_select[m];

        hts_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (clock)
        );

        always_ff @(posedge clock or negedge rst_n) begin
            if (!rst_n) begin
                entry_q <= '0;
            end else begin
                entry_q <= map_write_value;
            end
        end

        assign map[m] = entry_q;
    end

    // Tetrahedron vertices and matrices
    for (genvar t = 0; t < TETRAS; t++) begin : gen_tetra
        logic        enable;
        logic        clock;
        logic [15:0] vertices_q;

        assign enable = table_write_q & access_group_q[GROUP_TETRA] & word_select[t];

        hts_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (clock)
        );

        always_ff @(posedge clock or negedge rst_n) begin
            if (!rst_n) begin
                vertices_q <= '0;
            end else begin
                vertices_q <= write_data_q[15:0];
            end
        end

        assign tetra[t] = vertices_q;

        for (genvar k = 0; k < ROWS; k++) begin : gen_row
            logic        row_enable;
            logic        row_clock;
            logic [29:0] row_q;

            assign row_enable = table_write_q & access_group_q[GROUP_MATRIX] & word_select[4 * t + k];

            hts_clock_gate u_gate (
                .clk         (clk),
                .enable      (row_enable),
                .test_enable (scan_en),
                .gated_clk   (row_clock)
            );

            always_ff @(posedge row_clock or negedge rst_n) begin
                if (!rst_n) begin
                    row_q <= '0;
                end else begin
                    row_q <= write_data_q[29:0];
                end
            end

            assign matrix[t][k] = row_q;
        end
    end

    // Vertex colors and drop codes
    for (genvar v = 0; v < VERTICES; v++) begin : gen_vertex
        logic        enable_c;
        logic        enable_d;
        logic        clock_c;
        logic        clock_d;
        logic [23:0] c_q;
        logic [27:0] d_q;

        assign enable_c = table_write_q & access_group_q[GROUP_VERTEX] & word_select[2 * v];
        assign enable_d = table_write_q & access_group_q[GROUP_VERTEX] & word_select[2 * v + 1];

        hts_clock_gate u_gate_c (
            .clk         (clk),
            .enable      (enable_c),
            .test_enable (scan_en),
            .gated_clk   (clock_c)
        );

        hts_clock_gate u_gate_d (
            .clk         (clk),
            .enable      (enable_d),
            .test_enable (scan_en),
            .gated_clk   (clock_d)
        );

        always_ff @(posedge clock_c or negedge rst_n) begin
            if (!rst_n) begin
                c_q <= '0;
            end else begin
                c_q <= write_data_q[23:0];
            end
        end

        always_ff @(posedge clock_d or negedge rst_n) begin
            if (!rst_n) begin
                d_q <= '0;
            end else begin
                d_q <= write_data_q[27:0];
            end
        end

        assign vertex_c[v] = c_q;
        assign vertex_d[v] = d_q;
    end

    // ------------------------------------------------------------------
    // Table views
    // ------------------------------------------------------------------

    // Views are padded with zeros to a power of two, so a region, select or
    // index that names no entry reads 0 and the padding costs no logic.
    logic [7:0][137:0]  region_planes;
    logic [63:0][4:0]   map_entries;
    logic [31:0][15:0]  tetra_vertices;
    logic [31:0][89:0]  tetra_matrices;
    logic [15:0][35:0]  vertex_colors;
    logic [15:0][15:0]  vertex_codes;

    always_comb begin
        region_planes = '0;
        for (int r = 0; r < REGIONS; r++) begin
            for (int i = 0; i < REGION_PLANES; i++) begin
                region_planes[r][46*i +: 46] = {plane_d[REGION_PLANES*r+i], plane_a[REGION_PLANES*r+i]};
            end
        end
    end

    always_comb begin
        map_entries = '0;
        for (int m = 0; m < MAPS; m++) begin
            map_entries[m] = map[m];
        end
    end

    always_comb begin
        tetra_vertices = '0;
        tetra_matrices = '0;
        for (int t = 0; t < TETRAS; t++) begin
            tetra_vertices[t] = tetra[t];
            tetra_matrices[t] = matrix[t];
        end
    end

    always_comb begin
        for (int v = 0; v < VERTICES; v++) begin
            vertex_colors[v] = {vertex_d[v][11:0], vertex_c[v]};
            vertex_codes[v]  = vertex_d[v][27:12];
        end
    end

    // ------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------

    // A read selects the word within each table group in the cycle after
    // the access and the group in the next, each into registers, since the
    // table words spread over the whole file. The read data load on the
    // third clock edge after the access starts, which the register port's
    // acknowledge waits for.
    logic        select_clock;
    logic        merge_clock;
    logic [23:0] plane_value;
    logic [4:0]  map_value;
    logic [15:0] tetra_value;
    logic [29:0] matrix_value;
    logic [27:0] vertex_value;
    logic [23:0] plane_value_q;
    logic [4:0]  map_value_q;
    logic [15:0] tetra_value_q;
    logic [29:0] matrix_value_q;
    logic [27:0] vertex_value_q;
    logic [31:0] control_value;
    logic [31:0] read_value;
    logic [31:0] read_data_q;

    // Word within each group
    always_comb begin
        plane_value  = '0;
        map_value    = '0;
        tetra_value  = '0;
        matrix_value = '0;
        vertex_value = '0;
        for (int p = 0; p < PLANES; p++) begin
            plane_value = plane_value | ({24{word_select[2*p]}} & plane_a[p])
                                      | ({24{word_select[2*p+1]}} & 24'(plane_d[p]));
        end
        for (int m = 0; m < MAPS; m++) begin
            map_value = map_value | ({5{word_select[m]}} & map[m]);
        end
        for (int t = 0; t < TETRAS; t++) begin
            tetra_value = tetra_value | ({16{word_select[t]}} & tetra[t]);
            for (int k = 0; k < ROWS; k++) begin
                matrix_value = matrix_value | ({30{word_select[4*t+k]}} & matrix[t][k]);
            end
        end
        for (int v = 0; v < VERTICES; v++) begin
            vertex_value = vertex_value | ({28{word_select[2*v]}} & 28'(vertex_c[v]))
                                        | ({28{word_select[2*v+1]}} & vertex_d[v]);
        end
    end

    hts_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (read_select_q),
        .test_enable (scan_en),
        .gated_clk   (select_clock)
    );

    always_ff @(posedge select_clock) begin
        plane_value_q  <= plane_value;
        map_value_q    <= map_value;
        tetra_value_q  <= tetra_value;
        matrix_value_q <= matrix_value;
        vertex_value_q <= vertex_value;
    end

    // Group
    always_comb begin
        control_value = '0;
        if (word_select[OFFSET_CTRL]) begin
            control_value = {31'b0, run_q};
        end else if (word_select[OFFSET_STATUS]) begin
            control_value = 32'(lane_busy);
        end else if (word_select[OFFSET_ID]) begin
            control_value = ID_VALUE;
        end

        read_value = '0;
        case (1'b1)
            access_group_q[GROUP_CONTROL]: read_value = control_value;
            access_group_q[GROUP_PLANE]:   read_value = 32'(plane_value_q);
            access_group_q[GROUP_MAP]:     read_value = 32'(map_value_q);
            access_group_q[GROUP_TETRA]:   read_value = 32'(tetra_value_q);
            access_group_q[GROUP_MATRIX]:  read_value = 32'(matrix_value_q);
            access_group_q[GROUP_VERTEX]:  read_value = 32'(vertex_value_q);
            default:                       read_value = '0;
        endcase
    end

    hts_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (read_merge_q),
        .test_enable (scan_en),
        .gated_clk   (merge_clock)
    );

    // The read data carry no reset and stay as they are until the next read,
    // so the register port takes them as held data.
    always_ff @(posedge merge_clock) begin
        read_data_q <= read_value;
    end

    assign access_read_data = read_data_q;

    // ------------------------------------------------------------------
    // Lane read ports
    // ------------------------------------------------------------------

    // The vertex indices of the tetrahedron are read in stage 1 with its
    // index, so stage 2 holds only the wide vertex and matrix reads.
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : gen_port
        logic         plane_clock;
        logic         index_clock;
        logic         tetra_clock;
        logic [137:0] plane_coef_q;
        logic [4:0]   map_entry;
        logic [4:0]   index_q;
        logic [15:0]  vertices_q;
        logic [89:0]  tetra_matrix_q;
        logic [143:0] tetra_color_q;
        logic [63:0]  tetra_code_q;

        hts_clock_gate u_plane_gate (
            .clk         (clk),
            .enable      (lane_plane_load[lane]),
            .test_enable (scan_en),
            .gated_clk   (plane_clock)
        );

        hts_clock_gate u_index_gate (
            .clk         (clk),
            .enable      (lane_select_load[lane]),
            .test_enable (scan_en),
            .gated_clk   (index_clock)
        );

        hts_clock_gate u_tetra_gate (
            .clk         (clk),
            .enable      (lane_tetra_load[lane]),
            .test_enable (scan_en),
            .gated_clk   (tetra_clock)
        );

        // Planes of the region
        always_ff @(posedge plane_clock) begin
            plane_coef_q <= region_planes[lane_plane_region[lane]];
        end

        // Stage 1, tetrahedron index and vertices
        assign map_entry = map_entries[lane_tetra_select[lane]];

        always_ff @(posedge index_clock) begin
            index_q    <= map_entry;
            vertices_q <= tetra_vertices[map_entry];
        end

        // Stage 2, matrix and vertex data
        always_ff @(posedge tetra_clock) begin
            tetra_matrix_q <= tetra_matrices[index_q];
            for (int k = 0; k < TETRA_VERTICES; k++) begin
                tetra_color_q[36*k +: 36] <= vertex_colors[vertices_q[4*k +: 4]];
                tetra_code_q[16*k +: 16]  <= vertex_codes[vertices_q[4*k +: 4]];
            end
        end

        assign lane_plane_coef[lane]   = plane_coef_q;
        assign lane_tetra_matrix[lane] = tetra_matrix_q;
        assign lane_tetra_color[lane]  = tetra_color_q;
        assign lane_tetra_code[lane]   = tetra_code_q;
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

`ifndef SYNTHESIS

    // Page start only to idle, stopped lanes
    assert property (@(posedge clk) disable iff (!rst_n)
        page_start |-> !run_q && !any_busy);

    // No access while a read is in its stages
    assert property (@(posedge clk) disable iff (!rst_n)
        access_request |-> !read_select_q && !read_merge_q);

    // Page start lasts one cycle
    assert property (@(posedge clk) disable iff (!rst_n)
        page_start |=> !page_start);

    // Map entries name a tetrahedron
    for (genvar m = 0; m < MAPS; m++) begin : gen_map_check
        assert property (@(posedge clk) disable iff (!rst_n)
            map[m] <= TETRA_MAX);
    end

`endif

endmodule
