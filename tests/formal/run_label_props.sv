// Previous-row buffer invariants of run_label, bound into it for the proof on mutant 99.
module run_label_props (
    input logic       clk,
    input logic       rst_n,
    input logic [2:0] pb_head,
    input logic [2:0] pb_tail,
    input logic [3:0] pb_count,
    input logic [7:0] pb_loaded,
    input logic [7:0] pb_resolved,
    input logic [7:0] pb_inflight,
    input logic       f1_valid,
    input logic [2:0] f1_entry,
    input logic       f2_valid,
    input logic [2:0] f2_entry,
    input logic [7:0] entry_load,
    input logic [7:0] entry_find
);

    localparam int PB = 8;

    // START IN RESET
    logic started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    function automatic logic occupied(input logic [2:0] index);
        return {1'b0, 3'(index - pb_head)} < pb_count;
    endfunction

    always @(*) begin
        if (started && rst_n) begin
            // ENTRY LOADED WHILE RESOLVED
            // Mutant 99 changes entry_resolved in this case only.
            for (int i = 0; i < PB; i++) begin
                assert (!(entry_load[i] && !entry_find[i] && pb_resolved[i]));
            end

            // HELPER INVARIANTS
            assert (pb_count <= 4'd8);
            assert (pb_tail == 3'(pb_head + pb_count[2:0]));
            for (int i = 0; i < PB; i++) begin
                if (pb_loaded[i]) begin
                    assert (occupied(3'(i)));
                end
                if (pb_resolved[i]) begin
                    assert (pb_loaded[i]);
                end
                assert (pb_inflight[i] == ((f1_valid && f1_entry == 3'(i)) || (f2_valid && f2_entry == 3'(i))));
            end
        end
    end

endmodule

bind run_label run_label_props u_props (.*);
