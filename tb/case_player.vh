    // case data
    localparam int RX_DEPTH = 1 << 19;
    localparam int EXPECT_DEPTH = 1 << 15;
    localparam int ROUND_DEPTH = EXPECT_DEPTH / 96;
    localparam int GROUP_DEPTH = 4096;
    localparam int TAG_DEPTH = 256;
    localparam [11:0] NO_EVENT = 12'hFFF;

    string case_root = "tests/cases";
    string case_name = "";
    reg [31:0] info_mem [0:4];
    reg [11:0] rx_mem [0:RX_DEPTH-1];
    reg [96:0] modes_mem [0:TAG_DEPTH];
    reg [8:0] expect_mem [0:EXPECT_DEPTH];
    reg [8:0] marks_mem [0:ROUND_DEPTH];
    int rx_events = 0;
    int case_rounds = 0;
    int case_slots = 0;
    int case_instants = 0;
    int case_frame_errors = 0;
    int case_groups = 0;
    int case_tags = 0;
    int tag_group [0:TAG_DEPTH-1];
    int group_event [0:GROUP_DEPTH];

    // player state
    real port_period_ns = 34.72;
    int player_cycle = 0;
    int player_group = 0;
    int tags_sent = 0;
    int modes_written = 0;
    bit player_busy = 0;
    bit player_stop = 0;
    real group_start_ns [0:GROUP_DEPTH-1];

    // slot_sync and rst_n levels set at given player cycles, outside the schedule
    int slot_rise_at = -1;
    int slot_fall_at = -1;
    int pin_reset_at = -1;
    int pin_release_at = -1;

    task automatic load_case(input string name);
        string dir;
        int i;
        dir = {case_root, "/", name, "/"};
        case_name = name;
        for (i = 0; i < 5; i = i + 1)
            info_mem[i] = 32'hFFFFFFFF;
        for (i = 0; i < RX_DEPTH; i = i + 1)
            rx_mem[i] = NO_EVENT;
        for (i = 0; i <= TAG_DEPTH; i = i + 1)
            modes_mem[i] = {1'b1, 96'h0};
        for (i = 0; i <= EXPECT_DEPTH; i = i + 1)
            expect_mem[i] = 9'h100;
        for (i = 0; i <= ROUND_DEPTH; i = i + 1)
            marks_mem[i] = 9'h100;
        $readmemh({dir, "info.hex"}, info_mem);
        rx_events = info_mem[0];
        case_rounds = info_mem[1];
        case_slots = info_mem[2];
        case_instants = info_mem[3];
        case_frame_errors = info_mem[4];
        if (info_mem[4] == 32'hFFFFFFFF || rx_events < 1 || rx_events >= RX_DEPTH
            || case_rounds < 1 || case_rounds > ROUND_DEPTH || case_slots < 1 || case_slots > TAG_DEPTH) begin
            bench_abort($sformatf("case %s has a bad info.hex", name));
            return;
        end
        $readmemh({dir, "rx.hex"}, rx_mem);
        $readmemh({dir, "modes.hex"}, modes_mem);
        $readmemh({dir, "expect.hex"}, expect_mem);
        $readmemh({dir, "marks.hex"}, marks_mem);
        if (rx_mem[rx_events - 1] == NO_EVENT || rx_mem[rx_events] != NO_EVENT) begin
            bench_abort($sformatf("case %s: rx.hex does not hold %0d events", name, rx_events));
            return;
        end

        // the unused top bit marks words that no file line reached
        if (modes_mem[case_slots - 1][96] || !modes_mem[case_slots][96]
            || expect_mem[96 * case_rounds - 1][8] || !expect_mem[96 * case_rounds][8]
            || marks_mem[case_rounds - 1][8] || !marks_mem[case_rounds][8]) begin
            bench_abort($sformatf("case %s: modes.hex, expect.hex or marks.hex does not match info.hex", name));
            return;
        end

        // instants start at every frame byte
        case_groups = 0;
        case_tags = 0;
        for (i = 0; i < rx_events; i = i + 1) begin
            if (i == 0 || rx_mem[i][8]) begin
                if (case_groups < GROUP_DEPTH)
                    group_event[case_groups] = i;
                case_groups = case_groups + 1;
            end
            if (rx_mem[i][9]) begin
                if (case_tags < TAG_DEPTH)
                    tag_group[case_tags] = case_groups - 1;
                case_tags = case_tags + 1;
            end
        end
        if (case_groups >= GROUP_DEPTH || case_tags > TAG_DEPTH || case_tags < 1) begin
            bench_abort($sformatf("case %s has %0d instants and %0d tags", name, case_groups, case_tags));
            return;
        end
        group_event[case_groups] = rx_events;
        if (case_groups != case_instants)
            $display("note: case %s plays %0d instants, info.hex gives %0d", name, case_groups, case_instants);
        $display("case %s: %0d events, %0d instants, %0d tags, %0d rounds", name, rx_events, case_groups, case_tags, case_rounds);
    endtask

    // keeps the first rounds of the loaded case and the 4R + 4 instants that
    // complete them
    task automatic trim_case(input int rounds);
        int i;
        case_rounds = rounds;
        case_groups = 4 * rounds + 4;
        i = 0;
        while (i < case_tags && tag_group[i] < case_groups)
            i = i + 1;
        case_tags = i;
    endtask

    task automatic write_modes(input int slot);
        int k;
        for (k = 0; k < 6; k = k + 1)
            spi_write(REG_MODE0 + k, modes_mem[slot][16 * k +: 16]);
    endtask

    // player schedule
    int play_period = 1200;
    bit play_packed = 0;
    int play_odd_offset = 0;
    bit group_packed = 0;
    bit group_late = 0;
    bit play_untagged = 0;
    int play_end = 0;
    int play_start = 0;
    int play_event = 0;
    int play_first = 0;
    int play_count = 0;
    int play_target = 0;
    int play_last = 0;
    bit play_tag = 0;
    bit tag_high = 0;
    bit tag_sent_now = 0;
    bit player_drove = 0;
    int tag_fall = 0;

    // frame bytes start an instant every play_period port_clk cycles. spaced
    // pacing spreads the instant's bytes over the period less 24 cycles, which
    // keeps a gap for slot_sync ahead of the next frame byte. packed instants
    // send their bytes on consecutive cycles, odd ones play_odd_offset cycles
    // into their period, and bit 10 of a frame byte packs its instant alone.
    // bit 11 packs it so that its last byte takes the last cycle of its period.
    task automatic schedule_next_byte;
        int k;
        if (play_event >= play_end || player_stop) begin
            player_busy = 0;
            return;
        end
        if (play_event == play_first + play_count) begin
            if (play_count > 0)
                player_group = player_group + 1;
            play_first = play_event;
            play_count = 1;
            while (play_first + play_count < play_end && !rx_mem[play_first + play_count][8])
                play_count = play_count + 1;
            group_packed = play_packed || rx_mem[play_first][10];
            group_late = rx_mem[play_first][11];
        end
        k = play_event - play_first;
        play_target = play_start + player_group * play_period;
        if (group_late)
            play_target = play_target + play_period - play_count + k;
        else if (!group_packed)
            play_target = play_target + (k * (play_period - 24)) / play_count;
        else if (player_group % 2 == 1)
            play_target = play_target + play_odd_offset + k;
        else
            play_target = play_target + k;
        if (play_target <= play_last)
            play_target = play_last + 1;
        play_tag = rx_mem[play_event][9] && !play_untagged;
        tag_sent_now = 0;
        if (play_tag && play_target < play_last + 10)
            play_target = play_last + 10;
    endtask

    // the player runs as plain code on every falling port_clk edge, which is
    // far cheaper in Verilator than a process that waits on each edge.
    always @(negedge port_clk) begin
        player_cycle = player_cycle + 1;
        if (player_cycle == slot_rise_at)
            slot_sync = 1;
        if (player_cycle == slot_fall_at)
            slot_sync = 0;
        if (player_cycle == pin_reset_at)
            rst_n = 0;
        if (player_cycle == pin_release_at)
            rst_n = 1;

        if (player_drove) begin
            rx_valid = 0;
            rx_frame = 0;
            player_drove = 0;
        end
        if (player_busy) begin

            // slot_sync for a tagged byte, held back until its modes are written
            if (play_tag && !tag_high && !tag_sent_now) begin
                if (modes_written < tags_sent) begin
                    if (play_target < player_cycle + 10)
                        play_target = player_cycle + 10;
                end else if (player_cycle >= play_target - 9) begin
                    slot_sync = 1;
                    tag_high = 1;
                    tag_fall = player_cycle + 3;
                    if (play_target < player_cycle + 9)
                        play_target = player_cycle + 9;
                end
            end else if (tag_high && player_cycle == tag_fall) begin
                slot_sync = 0;
                tag_high = 0;
                tag_sent_now = 1;
                tags_sent = tags_sent + 1;
            end

            if (player_stop) begin
                slot_sync = 0;
                tag_high = 0;
                player_busy = 0;
            end else if (player_cycle == play_target && (!play_tag || tag_sent_now)) begin
                rx_data = rx_mem[play_event][7:0];
                rx_frame = rx_mem[play_event][8];
                rx_valid = 1;
                player_drove = 1;
                if (play_event == play_first)
                    group_start_ns[player_group] = $realtime;
                play_last = play_target;
                play_event = play_event + 1;
                schedule_next_byte;
            end
        end
    end

    // plays instants first_group to end_group - 1 of the loaded case
    task automatic play_groups(input int first_group, input int end_group, input int period,
                               input bit packed_bytes, input bit untagged);
        play_period = period;
        play_packed = packed_bytes;
        play_untagged = untagged;
        player_group = 0;
        tags_sent = 0;
        tag_high = 0;
        play_event = group_event[first_group];
        play_end = group_event[end_group];
        play_first = play_event;
        play_count = 0;
        play_start = player_cycle + 16;
        play_last = player_cycle;
        player_busy = 1;
        schedule_next_byte;
        while (player_busy || player_drove)
            #(16 * port_period_ns);
    endtask

    task automatic wait_player(input int cycle);
        while (player_cycle < cycle)
            #(4 * port_period_ns);
    endtask

    // the modes of slot i are written about halfway between tag i-1 and tag i,
    // at least one instant after tag i-1.
    task automatic mode_writer;
        int i;
        int gate;
        for (i = 1; i < case_tags; i = i + 1) begin
            gate = tag_group[i - 1] + (tag_group[i] - tag_group[i - 1]) / 2;
            if (gate < tag_group[i - 1] + 1)
                gate = tag_group[i - 1] + 1;
            if (gate > tag_group[i])
                gate = tag_group[i];
            while ((tags_sent < i || player_group < gate) && !player_stop && player_busy)
                #(16 * port_period_ns);
            if (player_stop || !player_busy)
                return;
            if (i < case_slots)
                write_modes(i);
            modes_written = i;
        end
    endtask

    task automatic play_with_modes(input int period, input bit packed_bytes);
        modes_written = 0;
        player_busy = 1;
        player_stop = 0;
        fork
            play_groups(0, case_groups, period, packed_bytes, 0);
            mode_writer;
        join
    endtask
