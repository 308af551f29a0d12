`timescale 1ns/1ps

// Top-level bench with a VCD of the unit over the whole run
module wtu_power_workload;

    wtu_tb bench ();

    string vcd_file;
    bit started = 1'b0;
    realtime window_start = 0.0;
    realtime window_end = 0.0;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file)) begin
            vcd_file = "workload.vcd";
        end
        $dumpfile(vcd_file);
        $dumpvars(0, bench.dut);
    end

    // Frame window
    // It opens with the frame's first pixel pair and closes with the last
    // write response. The run prints it and the VCD is cut to it afterwards,
    // since Verilator keeps dumping through $dumpoff.
    always @(posedge bench.pclk) begin
        if (!started && bench.pix_valid && bench.pix_sof) begin
            started <= 1'b1;
            window_start = $realtime;
        end
    end

    always @(posedge bench.wclk) begin
        if (started && bench.m_axi_bvalid && bench.m_axi_bready) begin
            window_end = $realtime;
        end
    end

    final begin
        $display("POWER WINDOW %0.3f %0.3f", window_start, window_end);
    end

endmodule
