// Epoch timer
module fcor_epoch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] epoch_len,
    output logic        expire,
    output logic        expire_next
);

    logic [31:0] timer;

    // The timer counts down and reloads at expiry, so a new length applies from the next epoch.
    // Register values below the specification's minimum never reach it.
    assign expire_next = (timer == 32'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timer  <= fcor_pkg::EPOCH_LEN_RESET;
            expire <= 1'b0;
        end else begin
            expire <= expire_next;
            if (expire) begin
                timer <= epoch_len;
            end else begin
                timer <= timer - 32'd1;
            end
        end
    end

endmodule
