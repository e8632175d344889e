// Reset synchronizer of the sample domain, with a copy of its release stage for each region of the block.
module reset_release #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              arst_n,     // raw reset port
    input  logic              test_mode,
    output logic [COPIES-1:0] rst_n
);

    logic              stage1;
    logic [COPIES-1:0] stage2;

    // Every copy samples the one first stage, so all regions leave reset at the same edge.
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= '0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= {COPIES{stage1}};
        end
    end

    // Test mode hands the reset straight to the port so that the tester controls it.
    assign rst_n = test_mode ? {COPIES{arst_n}} : stage2;

endmodule
