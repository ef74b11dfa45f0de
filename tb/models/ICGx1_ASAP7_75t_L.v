// Behavioral model of the kit's integrated clock gate, for simulation only
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;

    assign GCLK = CLK & open;

endmodule
