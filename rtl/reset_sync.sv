// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  logic clk,
    input  logic arst_n,     // raw reset port
    input  logic test_mode,
    output logic rst_n
);

    logic release_n;

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_sync (
        .clk  (clk),
        .rst_n(arst_n),
        .d    (1'b1),
        .q    (release_n)
    );

    // Test mode hands the reset straight to the port so that the tester controls it.
    assign rst_n = test_mode ? arst_n : release_n;

endmodule
