// Sequential kit cells for gate-level simulation in Verilator

// These stand in for the kit's models, whose table primitives take clock and
// data from the specify block's delayed signals, which Verilator leaves
// undriven. Module and port names are the kit's, so netlists link unchanged.

// Rising-edge flops
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(posedge CLK) Q <= D;
endmodule

// Falling-edge flops
module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(negedge CLK) Q <= D;
endmodule

// Flop with asynchronous reset and set, both low active
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN)
            QN <= 1'b1;
        else if (!SETN)
            QN <= 1'b0;
        else
            QN <= ~D;
    end
endmodule

// Rising-edge scan flops
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Falling-edge scan flops
module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Latches, DHL open while CLK is high and DLL while it is low
module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @* if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @* if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @* if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @* if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @* if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @* if (!CLK) Q = D;
endmodule

// Integrated clock gates
// The enable latch is open while CLK is low, so the gated clock never
// carries a glitch from an enable that changes after the rising edge.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule
