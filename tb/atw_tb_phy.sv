// =============================================================================
//  atw_tb_phy.sv   RGMII PHY model with drifting receive clock
// =============================================================================
`timescale 1ns/1ps
`ifndef ATW_TB_ROOT
`define ATW_TB_ROOT atw_tb_top
`endif

module atw_tb_phy #(
    parameter PORT = 0
) (
    output wire       rxc,
    output reg        rx_ctl,
    output reg  [3:0] rxd,
    input  wire       txc,
    input  wire       tx_ctl,
    input  wire [3:0] txd,
    input  wire       reset_n
);

    // PHY internal RGMII delays, assumed figures
    localparam real RX_CLOCK_DELAY = 2.0;
    localparam real TX_CLOCK_DELAY = 2.0;
    localparam real NOMINAL_PERIOD = 8.0;

    // The simulated ODDRX1F has no clock-to-pad delay. Transmit pin times get
    // the 4 ns that the egress timestamp budget assumes for it (assumed).
    localparam real TX_PAD_DELAY = 4.0;

    // Idle in-band status: link up, 1000 Mb/s, full duplex
    localparam [3:0] INBAND_STATUS = 4'hD;

    integer errors;
    integer log_fd;
    integer stim_fd;
    reg     stim_done;
    reg     waiting;

    initial begin
        errors    = 0;
        log_fd    = 0;
        stim_fd   = 0;
        stim_done = 1'b0;
        waiting   = 1'b0;
        rx_ctl    = 1'b0;
        rxd       = INBAND_STATUS;
    end

    task report_error(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR: %0.3f ns phy %0d %0s", $realtime, PORT, text);
            if (log_fd != 0)
                $fwrite(log_fd, "ERR %0.3f phy%0d %0s\n", $realtime, PORT, text);
        end
    endtask

    // =========================================================================
    //  Receive clock
    // =========================================================================
    // Edge times are accumulated in real arithmetic so that rounding to the
    // 1 ps time step never adds up to a frequency error.
    real ppm_offset;
    real drift_ppm;
    real drift_period_ns;
    real next_edge;
    real stop_until;
    reg  clock_int;
    reg  clock_stopped;
    reg  ignore_reset;
    wire in_reset = (reset_n !== 1'b1) && !ignore_reset;

    initial begin
        ppm_offset      = 0.0;
        drift_ppm       = 0.0;
        drift_period_ns = 1.0e6;
        next_edge       = 0.0;
        stop_until      = -1.0;
        clock_int       = 1'b0;
        clock_stopped   = 1'b0;
        ignore_reset    = 1'b0;
    end

    function real ppm_now(input real t);
        begin
            ppm_now = ppm_offset + drift_ppm * $sin(6.283185307179586 * t / drift_period_ns);
        end
    endfunction

    always begin
        next_edge = next_edge + 0.5 * NOMINAL_PERIOD / (1.0 + 1.0e-6 * ppm_now(next_edge));
        if (next_edge > $realtime)
            #(next_edge - $realtime);
        if ((stop_until > $realtime || in_reset) && clock_int == 1'b0) begin
            clock_stopped = 1'b1;
            wait (!in_reset);
            if (stop_until > $realtime)
                #(stop_until - $realtime);
            clock_stopped = 1'b0;
            next_edge     = $realtime;
        end else
            clock_int = ~clock_int;
    end

    assign #(RX_CLOCK_DELAY) rxc = clock_int;

    // =========================================================================
    //  Receive frames
    // =========================================================================
    localparam MAX_BYTES = 4200;

    localparam FAULT_NONE    = 0;
    localparam FAULT_BAD_FCS = 1;
    localparam FAULT_RX_ER   = 2;
    localparam FAULT_STOP    = 3;

    reg [7:0] frame_bytes [0:MAX_BYTES-1];
    integer   frame_length;
    integer   frame_id;
    integer   fault;
    integer   fault_byte;
    real      fault_time;
    real      gap_ns;
    real      start_after;
    real      last_end;
    integer   preamble_bytes;
    integer   sent_frames;
    real      last_activity;
    real      time_base;

    initial begin
        last_end       = 0.0;
        last_activity  = 0.0;
        preamble_bytes = 7;
        sent_frames    = 0;
        time_base   = 0.0;
    end

    function [31:0] crc32_byte(input [31:0] crc, input [7:0] data);
        integer bit_index;
        reg [31:0] value;
        begin
            value = crc ^ {24'd0, data};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
            crc32_byte = value;
        end
    endfunction

    // Payload bytes past the given prefix follow a pattern that the checker
    // regenerates from the frame ID.
    function [7:0] pattern_byte(input integer id, input integer index);
        begin
            // the id's upper bits enter with a weight that changes along the
            // frame, so no two frames below id 65,536 share a payload
            pattern_byte = (id * 13 + (id >> 8) * (index | 1) + index * 7 + (index >> 8)) & 8'hFF;
        end
    endfunction

    // Send one byte on the next clock cycle. Data changes at the internal
    // edges and RXC follows RX_CLOCK_DELAY later, so data is centred.
    real byte_pin_time;

    task send_byte(input [7:0] data, input dv, input er);
        begin
            @(posedge clock_int);
            byte_pin_time = $realtime + RX_CLOCK_DELAY;
            rxd    = data[3:0];
            rx_ctl = dv;
            @(negedge clock_int);
            rxd    = data[7:4];
            rx_ctl = dv ^ er;
        end
    endtask

    task send_idle;
        begin
            @(posedge clock_int);
            rxd    = INBAND_STATUS;
            rx_ctl = 1'b0;
            @(negedge clock_int);
        end
    endtask

    task send_frame;
        integer index;
        reg [31:0] crc;
        begin
            // preamble and SFD
            for (index = 0; index < preamble_bytes; index = index + 1)
                send_byte(8'h55, 1'b1, 1'b0);
            send_byte(8'hD5, 1'b1, 1'b0);
            preamble_bytes = 7;

            // FCS
            crc = 32'hFFFFFFFF;
            for (index = 0; index < frame_length - 4; index = index + 1)
                crc = crc32_byte(crc, frame_bytes[index]);
            crc = ~crc;
            if (fault == FAULT_BAD_FCS)
                crc = crc ^ 32'h0000_0001;
            for (index = 0; index < 4; index = index + 1)
                frame_bytes[frame_length - 4 + index] = crc[8*index +: 8];

            // data, logged at the RXC edge at the pins
            for (index = 0; index < frame_length; index = index + 1) begin
                if (fault == FAULT_STOP && index == fault_byte) begin
                    $fwrite(log_fd, "RXE %0d %0d %0.3f stopped %0d\n", PORT, frame_id, $realtime, index);
                    stop_until = $realtime + fault_time;
                    wait (clock_stopped == 1'b1);
                    rx_ctl = 1'b0;
                    rxd    = INBAND_STATUS;
                    wait (clock_stopped == 1'b0);
                    index = frame_length + 1;
                end else begin
                    send_byte(frame_bytes[index], 1'b1, fault == FAULT_RX_ER && index == fault_byte);
                    if (index == 0)
                        $fwrite(log_fd, "RXS %0d %0d %0.3f\n", PORT, frame_id, byte_pin_time);
                end
            end
            if (index == frame_length)
                $fwrite(log_fd, "RXE %0d %0d %0.3f ok %0d\n", PORT, frame_id, $realtime, frame_length);
            last_end      = $realtime;
            last_activity = $realtime;
            sent_frames   = sent_frames + 1;
        end
    endtask

    // =========================================================================
    //  Stimulus
    // =========================================================================
    reg [8*16-1:0] command;
    integer        count;
    integer        prefix_length;
    integer        event_index;
    integer        value;
    real           at_time;
    real           real_value;
    real           real_value2;
    integer        index;

    task start(input [8*512-1:0] stim_name, input integer log_handle);
        begin
            log_fd  = log_handle;
            stim_fd = $fopen(stim_name, "r");
            if (stim_fd == 0) begin
                report_error("cannot open stimulus");
                stim_done = 1'b1;
            end
        end
    endtask

    always begin
        wait (stim_fd != 0 && !stim_done);
        count = $fscanf(stim_fd, "%s", command);
        if (count != 1) begin
            report_error("stimulus ends without END");
            stim_done = 1'b1;
        end else if (command == "END") begin
            stim_done = 1'b1;
        end else if (command == "CLOCK") begin
            count = $fscanf(stim_fd, "%f %f %f", real_value, real_value2, at_time);
            ppm_offset      = real_value;
            drift_ppm       = real_value2;
            drift_period_ns = at_time;
        end else if (command == "RELEASE") begin
            // wait for the next release of this port's rx_clk reset
            waiting = 1'b1;
            @(`ATW_TB_ROOT.rx_release[PORT]);
            waiting   = 1'b0;
            time_base = $realtime;
            $fwrite(log_fd, "RXREL %0d %0.3f\n", PORT, $realtime);
        end else if (command == "NORESET") begin
            ignore_reset = 1'b1;
        end else if (command == "PREAMBLE") begin
            // preamble bytes of the next frame only
            count = $fscanf(stim_fd, "%d", preamble_bytes);
        end else if (command == "WAIT") begin
            count = $fscanf(stim_fd, "%d", event_index);
            waiting = 1'b1;
            wait (`ATW_TB_ROOT.tb_events[event_index] == 1'b1);
            waiting   = 1'b0;
            time_base = $realtime;
        end else if (command == "SET") begin
            count = $fscanf(stim_fd, "%d", event_index);
            `ATW_TB_ROOT.tb_events[event_index] = 1'b1;
        end else if (command == "STOP") begin
            count = $fscanf(stim_fd, "%f %f", at_time, real_value);
            while ($realtime < time_base + at_time)
                send_idle;
            $fwrite(log_fd, "RXSTOP %0d %0.3f %0.3f\n", PORT, $realtime, real_value);
            stop_until = $realtime + real_value;
            wait (clock_stopped == 1'b1);
            wait (clock_stopped == 1'b0);
        end else if (command == "F") begin
            count = $fscanf(stim_fd, "%d %f %f %d %d %d %f %d",
                            frame_id, at_time, gap_ns, frame_length, fault, fault_byte, fault_time, prefix_length);
            if (count != 8 || frame_length > MAX_BYTES || frame_length < 5) begin
                report_error("bad frame line");
                stim_done = 1'b1;
            end else begin
                for (index = 0; index < prefix_length; index = index + 1) begin
                    count = $fscanf(stim_fd, "%h", value);
                    frame_bytes[index] = value[7:0];
                end
                for (index = prefix_length; index < frame_length - 4; index = index + 1)
                    frame_bytes[index] = pattern_byte(frame_id, index);
                // A PHY never sends less than the 12-byte minimum gap. The gap
                // counts byte times of the PHY's own clock, so a fast RXC
                // must not get a thirteenth idle byte from rounding.
                if (gap_ns < 96.0)
                    gap_ns = 96.0;
                start_after = last_end + gap_ns / (1.0 + 1.0e-6 * ppm_now(last_end)) - 0.01;
                if (time_base + at_time > start_after)
                    start_after = time_base + at_time;
                while ($realtime < start_after)
                    send_idle;
                send_frame;
                send_idle;
            end
        end else begin
            report_error("unknown stimulus command");
            stim_done = 1'b1;
        end
    end

    // =========================================================================
    //  Transmit side
    // =========================================================================
    // The PHY samples TXD on its own delayed copy of TXC. Pin times are those
    // of the TXC edge before the delay.
    wire txc_internal;
    assign #(TX_CLOCK_DELAY) txc_internal = txc;

    reg [3:0] low_nibble;
    reg       tx_en;
    real      rise_pin_time;
    real      prev_rise;
    reg [7:0] tx_bytes [0:MAX_BYTES-1];
    integer   tx_count;
    integer   preamble_count;
    reg       in_frame;
    reg       seen_sfd;
    reg       seen_er;
    real      first_byte_time;
    integer   idle_cycles;
    integer   tx_frames;
    reg [31:0] tx_crc;

    initial begin
        tx_en       = 1'b0;
        low_nibble  = 4'd0;
        in_frame    = 1'b0;
        seen_sfd    = 1'b0;
        tx_count    = 0;
        idle_cycles = 1000;
        tx_frames   = 0;
        prev_rise   = -1.0;
    end

    // RGMII receiver window at the PHY, 1.0 ns setup and hold
    real last_change;
    real last_sample;

    initial begin
        last_change = -100.0;
        last_sample = -100.0;
    end

    always @(txd or tx_ctl) begin
        if ($realtime - last_sample < 1.0 && $realtime > 1.0)
            report_error("TXD hold under 1 ns at the PHY");
        last_change = $realtime;
    end

    always @(txc_internal) begin
        if ($realtime - last_change < 1.0 && (in_frame || tx_ctl === 1'b1))
            report_error("TXD setup under 1 ns at the PHY");
        last_sample = $realtime;
    end

    always @(posedge txc_internal) begin
        low_nibble    = txd;
        tx_en         = (tx_ctl === 1'b1);
        rise_pin_time = $realtime - TX_CLOCK_DELAY;
        if (tx_en || in_frame)
            last_activity = $realtime;
        if (tx_en && prev_rise >= 0.0 &&
            (rise_pin_time - prev_rise > 8.005 || rise_pin_time - prev_rise < 7.995))
            report_error("TXC period off 125 MHz during a frame");
        prev_rise = rise_pin_time;
    end

    // A frame still open at the end of the run is logged as cut
    task flush;
        begin
            if (in_frame && seen_sfd)
                finish_tx_frame(1'b1);
            in_frame = 1'b0;
        end
    endtask

    task finish_tx_frame(input cut);
        integer byte_index;
        reg fcs_good;
        begin
            tx_crc = 32'hFFFFFFFF;
            for (byte_index = 0; byte_index < tx_count; byte_index = byte_index + 1)
                tx_crc = crc32_byte(tx_crc, tx_bytes[byte_index]);
            fcs_good = (tx_count >= 4) && (tx_crc == 32'hDEBB20E3);
            $fwrite(log_fd, "TXF %0d %0.3f %0d %0d %0d %0d %0d ", PORT, first_byte_time, tx_count,
                    fcs_good, seen_er, cut, tx_frames);
            for (byte_index = 0; byte_index < tx_count; byte_index = byte_index + 1)
                $fwrite(log_fd, "%02x", tx_bytes[byte_index]);
            $fwrite(log_fd, "\n");
            tx_frames = tx_frames + 1;
        end
    endtask

    always @(negedge txc_internal) begin : tx_decode
        reg [7:0] data;
        reg       tx_er;
        // An unknown TX_CTL counts as deasserted here. Unknown outputs after
        // reset are the job of the four-state check.
        data  = {txd, low_nibble};
        tx_er = tx_en ^ (tx_ctl === 1'b1);

        if (!tx_en) begin
            if (in_frame) begin
                // a frame that ends inside its preamble is logged as cut,
                // and the checker decides whether a reset allowed it
                if (!seen_sfd) begin
                    tx_count        = 0;
                    first_byte_time = rise_pin_time + TX_PAD_DELAY;
                    finish_tx_frame(1'b1);
                end else
                    finish_tx_frame(1'b0);
                in_frame    = 1'b0;
                idle_cycles = 0;
            end
            idle_cycles = idle_cycles + 1;
            if (tx_er && log_fd != 0)
                $fwrite(log_fd, "TXCE %0d %0.3f\n", PORT, rise_pin_time);
        end else if (!in_frame) begin
            if (idle_cycles < 12)
                report_error("inter-frame gap under 12 byte times");
            in_frame       = 1'b1;
            seen_sfd       = 1'b0;
            seen_er        = tx_er;
            tx_count       = 0;
            preamble_count = (data == 8'h55) ? 1 : 0;
            if (data != 8'h55 && !tx_er)
                report_error("frame does not start with preamble");
        end else if (!seen_sfd) begin
            seen_er = seen_er | tx_er;
            if (data == 8'h55)
                preamble_count = preamble_count + 1;
            else if (data == 8'hD5) begin
                if (preamble_count != 7)
                    report_error("preamble is not seven bytes");
                seen_sfd = 1'b1;
            end else if (!tx_er)
                report_error("bad preamble byte");
        end else begin
            seen_er = seen_er | tx_er;
            if (tx_count == 0)
                first_byte_time = rise_pin_time + TX_PAD_DELAY;
            if (tx_count < MAX_BYTES)
                tx_bytes[tx_count] = data;
            tx_count = tx_count + 1;
            if (tx_count == MAX_BYTES) begin
                report_error("TX_EN held past 4,200 bytes");
                finish_tx_frame(1'b1);
                in_frame = 1'b0;
            end
        end
    end

endmodule
