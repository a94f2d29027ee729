// ------------------------------------------------------------------
// hts_sync.sv: two-flop level synchronizer
// ------------------------------------------------------------------

module hts_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic async_in,
    output logic sync_out
);

    logic [1:0] stage_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q <= {2{RESET_VALUE}};
        end else begin
            stage_q <= {stage_q[0], async_in};
        end
    end

    assign sync_out = stage_q[1];

endmodule
