`timescale 1ns/1ps

// Shift mode bench for the scan chains of a netlist
module scan_shift_tb;

    `include "scan_setup.vh"

    reg [EDGES-1:0] sent [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    integer seed;
    integer edge_count;
    integer chain;
    integer delay;
    integer unknown_outputs;
    integer failed;
    reg expected;
    reg observed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Pattern sources
        load_chains;
        clocks = {CLOCKS{1'b0}};
        scan_data = {CHAINS{1'b0}};
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            lfsr[chain] = (32'h9e3779b9 * (chain + 1)) ^ seed;
            if (lfsr[chain] == 32'd0) begin
                lfsr[chain] = 32'd1;
            end
            checked[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
            first_error[chain] = -1;
        end

        $display("PATTERN edges %0d seed %0d", EDGES, seed);

        // Shift and compare
        // Outputs are sampled with the clocks low, after edge_count rising
        // edges, so a bit sent before edge k appears after edge k + length.
        for (edge_count = 0; edge_count <= EDGES; edge_count = edge_count + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                delay = edge_count - chain_length[chain];
                if (delay >= 0) begin
                    expected = sent[chain][delay] ^ (chain_parity[chain] != 0);
                    observed = scan_result[chain];
                    checked[chain] = checked[chain] + 1;
                    if (observed !== 1'b0 && observed !== 1'b1) begin
                        unknown[chain] = unknown[chain] + 1;
                    end else if (observed !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                    if (observed !== expected && first_error[chain] < 0) begin
                        first_error[chain] = edge_count;
                    end
                end
            end

            if (edge_count < EDGES) begin
                for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                    scan_data[chain] = lfsr[chain][0];
                    sent[chain][edge_count] = lfsr[chain][0];
                    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h80200003 : 32'd0);
                end
                #5 clocks = {CLOCKS{1'b1}};
                #5 clocks = {CLOCKS{1'b0}};
            end
        end

        // Results
        count_unknown_outputs(unknown_outputs);
        failed = unknown_outputs != 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("CHAIN %0d checked %0d mismatches %0d unknown %0d first %0d",
                     chain, checked[chain], mismatches[chain], unknown[chain], first_error[chain]);
            if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] < 32) begin
                failed = 1;
            end
        end
        $display("OUTPUTS unknown %0d", unknown_outputs);
        if (failed) begin
            $display("SCAN SHIFT FAIL");
        end else begin
            $display("SCAN SHIFT PASS");
        end
        $finish;
    end

endmodule
