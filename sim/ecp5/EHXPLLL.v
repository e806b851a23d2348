// Behavioral model of the ECP5 EHXPLLL, for simulation only.
`timescale 1ps/1ps
// Unused pins and parameters are kept so the port and parameter names match the device.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

`ifndef ECP5_SIM_PLL_LOCK_CYCLES
`define ECP5_SIM_PLL_LOCK_CYCLES 16
`endif

module EHXPLLL (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);
    parameter CLKI_DIV = 1;
    parameter CLKFB_DIV = 1;
    parameter CLKOP_DIV = 8;
    parameter CLKOS_DIV = 8;
    parameter CLKOS2_DIV = 8;
    parameter CLKOS3_DIV = 8;
    parameter CLKOP_ENABLE = "ENABLED";
    parameter CLKOS_ENABLE = "DISABLED";
    parameter CLKOS2_ENABLE = "DISABLED";
    parameter CLKOS3_ENABLE = "DISABLED";
    parameter CLKOP_CPHASE = 0;
    parameter CLKOS_CPHASE = 0;
    parameter CLKOS2_CPHASE = 0;
    parameter CLKOS3_CPHASE = 0;
    parameter CLKOP_FPHASE = 0;
    parameter CLKOS_FPHASE = 0;
    parameter CLKOS2_FPHASE = 0;
    parameter CLKOS3_FPHASE = 0;
    parameter FEEDBK_PATH = "CLKOP";
    parameter CLKOP_TRIM_POL = "RISING";
    parameter CLKOP_TRIM_DELAY = 0;
    parameter CLKOS_TRIM_POL = "RISING";
    parameter CLKOS_TRIM_DELAY = 0;
    parameter OUTDIVIDER_MUXA = "DIVA";
    parameter OUTDIVIDER_MUXB = "DIVB";
    parameter OUTDIVIDER_MUXC = "DIVC";
    parameter OUTDIVIDER_MUXD = "DIVD";
    parameter PLL_LOCK_MODE = 0;
    parameter PLL_LOCK_DELAY = 200;
    parameter STDBY_ENABLE = "DISABLED";
    parameter REFIN_RESET = "DISABLED";
    parameter SYNC_ENABLE = "DISABLED";
    parameter INT_LOCK_STICKY = "ENABLED";
    parameter DPHASE_SOURCE = "DISABLED";
    parameter PLLRST_ENA = "DISABLED";
    parameter INTFB_WAKE = "DISABLED";

    // FEEDBACK SELECTION
    localparam integer FEEDBACK_INDEX =
        (FEEDBK_PATH == "CLKOP"  || FEEDBK_PATH == "INT_OP")  ? 0 :
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? 1 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : -1;
    localparam EXTERNAL_FEEDBACK =
        FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" ||
        FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3";

    function integer output_divider(input integer index);
        case (index)
            0: output_divider = CLKOP_DIV;
            1: output_divider = CLKOS_DIV;
            2: output_divider = CLKOS2_DIV;
            default: output_divider = CLKOS3_DIV;
        endcase
    endfunction

    // Phase in VCO cycles. Equal CPHASE/FPHASE settings give aligned outputs.
    function real output_phase(input integer index);
        case (index)
            0: output_phase = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
            1: output_phase = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
            2: output_phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
            default: output_phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    function output_enabled(input integer index);
        case (index)
            0: output_enabled = CLKOP_ENABLE == "ENABLED" || FEEDBACK_INDEX == 0;
            1: output_enabled = CLKOS_ENABLE == "ENABLED" || FEEDBACK_INDEX == 1;
            2: output_enabled = CLKOS2_ENABLE == "ENABLED" || FEEDBACK_INDEX == 2;
            default: output_enabled = CLKOS3_ENABLE == "ENABLED" || FEEDBACK_INDEX == 3;
        endcase
    endfunction

    localparam integer FEEDBACK_DIVIDER = output_divider(FEEDBACK_INDEX < 0 ? 0 : FEEDBACK_INDEX);
    localparam integer VCO_PER_REFERENCE = CLKFB_DIV * FEEDBACK_DIVIDER;
    localparam integer LOCK_CYCLES = `ECP5_SIM_PLL_LOCK_CYCLES;

    wire hold_reset = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                      (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

    // REFERENCE TRACKING
    real    reference_period = 0.0;    // ps per CLKI_DIV input cycles
    real    last_reference = -1.0;
    real    anchor_time = 0.0;
    real    anchor_count = 0.0;
    real    vco_period = 0.0;
    integer input_count = 0;
    integer stable_count = 0;
    integer feedback_edges = 0;
    integer feedback_seen = 0;
    integer feedback_good = 0;
    reg     running = 1'b0;
    reg     locked = 1'b0;
    reg     settings_bad = 1'b0;
    reg     reported = 1'b0;

    initial begin
        if (FEEDBACK_INDEX < 0)
            $display("ERROR: %m: FEEDBK_PATH \"%0s\" is not modelled", FEEDBK_PATH);
        if (DPHASE_SOURCE == "ENABLED")
            $display("NOTE: %m: dynamic phase shift inputs are ignored by this model");
    end

    always @(posedge CLKFB)
        feedback_edges = feedback_edges + 1;

    task check_settings;
        real input_mhz, pfd_mhz, vco_mhz, out_mhz;
        integer index;
        begin
            input_mhz = 1.0e6 * CLKI_DIV / reference_period;
            pfd_mhz = 1.0e6 / reference_period;
            vco_mhz = 1.0e6 / vco_period;
            settings_bad = 1'b0;
            if (input_mhz < 8.0 || input_mhz > 400.0) settings_bad = 1'b1;
            if (pfd_mhz < 3.125 || pfd_mhz > 400.0) settings_bad = 1'b1;
            if (vco_mhz < 400.0 || vco_mhz > 800.0) settings_bad = 1'b1;
            for (index = 0; index < 4; index = index + 1) begin
                out_mhz = vco_mhz / output_divider(index);
                if (output_enabled(index) && (out_mhz < 3.125 || out_mhz > 400.0))
                    settings_bad = 1'b1;
            end
            if (settings_bad && !reported) begin
                $display("ERROR: %m: input %0.3f MHz, PFD %0.3f MHz, VCO %0.3f MHz outside the device limits",
                         input_mhz, pfd_mhz, vco_mhz);
                reported = 1'b1;
            end
        end
    endtask

    always @(posedge CLKI or posedge hold_reset) begin
        if (hold_reset) begin
            running = 1'b0;
            locked = 1'b0;
            stable_count = 0;
            input_count = 0;
            last_reference = -1.0;
            reference_period = 0.0;
            feedback_good = 0;
        end else if (FEEDBACK_INDEX >= 0) begin
            input_count = input_count + 1;
            if (input_count >= CLKI_DIV) begin
                input_count = 0;
                if (last_reference >= 0.0) begin
                    if (reference_period > 0.0 &&
                        $realtime - last_reference < 1.01 * reference_period &&
                        $realtime - last_reference > 0.99 * reference_period)
                        stable_count = stable_count + 1;
                    else
                        stable_count = 0;
                    reference_period = $realtime - last_reference;
                    vco_period = reference_period / VCO_PER_REFERENCE;

                    // Feedback must toggle in every reference period
                    if (feedback_edges != feedback_seen)
                        feedback_good = feedback_good + 1;
                    else
                        feedback_good = 0;
                    feedback_seen = feedback_edges;

                    if (stable_count == 0) begin
                        running = 1'b0;
                        locked = 1'b0;
                    end else if (!running) begin
                        check_settings;
                        anchor_time = $realtime;
                        anchor_count = 0.0;
                        running = 1'b1;
                    end else begin
                        anchor_time = $realtime;
                        anchor_count = anchor_count + VCO_PER_REFERENCE;
                    end

                    if (running && !settings_bad && stable_count >= LOCK_CYCLES &&
                        (!EXTERNAL_FEEDBACK || feedback_good >= LOCK_CYCLES / 2))
                        locked = 1'b1;
                    else if (EXTERNAL_FEEDBACK && running && stable_count >= 2 * LOCK_CYCLES &&
                             feedback_good == 0 && !reported) begin
                        $display("ERROR: %m: CLKFB does not toggle, the loop cannot lock");
                        reported = 1'b1;
                    end
                end
                last_reference = $realtime;
            end
        end
    end

    // Losing the reference drops the outputs and LOCK
    always begin
        #(1000);
        if (running && $realtime - anchor_time > 2.0 * reference_period) begin
            running = 1'b0;
            locked = 1'b0;
            stable_count = 0;
            last_reference = -1.0;
        end
    end

    // OUTPUT DIVIDERS
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : divider
            reg     level = 1'b0;
            real    phase;
            real    target;
            integer edge_number;
            integer divide;

            always begin
                level = 1'b0;
                wait (running === 1'b1);
                if (!output_enabled(index)) begin
                    wait (running !== 1'b1);
                end else begin
                    divide = output_divider(index);
                    phase = output_phase(index) - output_phase(FEEDBACK_INDEX < 0 ? 0 : FEEDBACK_INDEX);
                    edge_number = 0;
                    while (phase + edge_number * divide / 2.0 < anchor_count + 0.001)
                        edge_number = edge_number + 2;
                    while (running === 1'b1) begin
                        target = anchor_time + (phase + edge_number * divide / 2.0 - anchor_count) * vco_period;
                        if (target - $realtime > 1000.0) begin
                            #(1000);
                        end else begin
                            if (target > $realtime)
                                #(target - $realtime);
                            if (running === 1'b1) begin
                                level = (edge_number % 2 == 0);
                                edge_number = edge_number + 1;
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    assign CLKOP = divider[0].level;
    assign CLKOS = divider[1].level;
    assign CLKOS2 = divider[2].level;
    assign CLKOS3 = divider[3].level;
    assign CLKINTFB = FEEDBACK_INDEX == 1 ? divider[1].level :
                      FEEDBACK_INDEX == 2 ? divider[2].level :
                      FEEDBACK_INDEX == 3 ? divider[3].level : divider[0].level;
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;

endmodule
