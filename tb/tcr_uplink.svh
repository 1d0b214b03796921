// Uplink generator

localparam int BLOCK = 2046;

// scenario words, with 15 parameters, the data word and a row of phase, bin and peak for each block
localparam int SCENARIO_ROWS = 48;

logic [31:0] scenario_words [0:16 + 3 * SCENARIO_ROWS - 1];
logic [31:0] code_words [0:127];

int          up_code;
int          up_phi0;
int          up_step;
int unsigned up_phase0;
int          up_amplitude;
int          up_noise;
int          up_symbol_chips;
int          up_edge;
bit          up_alternate;
int          up_data_seed;
int unsigned up_noise_seed;
int          sc_bins;
int          sc_dopp_start;
int          sc_dopp_step;
int          sc_dwell;
int          sc_level_manual;
int          sc_level_shift;

int          carrier_cos [0:1023];
bit          data_bits [0:8191];
int          carrier_sin [0:1023];

// generator state, restarted at every core reset
int unsigned up_k;
int          up_t;
int          up_symbol_pos;
logic [15:0] up_data;
int unsigned up_phase;
int unsigned up_noise_state;
int unsigned up_symbols;
bit          up_signal_on;
bit          up_code_hold;

function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    logic feedback;
    feedback = state[15] ^ state[13] ^ state[12] ^ state[10];
    return {state[14:0], feedback};
endfunction

function automatic int unsigned xorshift_next(input int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
endfunction

function automatic int noise_value(input int unsigned draw);
    int byte_sum;
    byte_sum = int'(draw[7:0]) + int'(draw[15:8]) + int'(draw[23:16]) + int'(draw[31:24]);
    return ((byte_sum - 510) * up_noise) >>> 6;
endfunction

function automatic int clamp8(input int value);
    if (value > 127)
        return 127;
    if (value < -128)
        return -128;
    return value;
endfunction

// chip bit of code c, 1 for a chip value of -1
function automatic bit code_chip(input int code, input int chip);
    int word;
    word = 2 * (16 * code + chip / 64) + (chip % 64) / 32;
    return code_words[word][chip % 32];
endfunction

function automatic int unsigned symbol_of_sample(input int unsigned k);
    return (k + BLOCK - up_phi0 + 2 * up_edge) / (2 * up_symbol_chips);
endfunction

// Load a scenario and build its carrier tables
task automatic load_scenario(input string name);
    real angle;
    logic [15:0] data_state;

    // A short file would leave rows of the scenario before. No row word can be all ones.
    foreach (scenario_words[n])
        scenario_words[n] = 32'hffff_ffff;
    $readmemh({"tb/vectors/", name, ".hex"}, scenario_words);
    if (scenario_words[16 + 3 * SCENARIO_ROWS - 1] == 32'hffff_ffff)
        bench_fail($sformatf("scenario %s has fewer than %0d rows (make_vectors.py --rows %0d)", name,
                             SCENARIO_ROWS, SCENARIO_ROWS));
    $readmemh("tb/vectors/codes.hex", code_words);
    up_code         = int'(scenario_words[0]);
    up_phi0         = int'(scenario_words[1]);
    up_step         = int'(scenario_words[2]);
    up_phase0       = scenario_words[3];
    up_amplitude    = int'(scenario_words[4]);
    up_noise        = int'(scenario_words[5]);
    up_symbol_chips = int'(scenario_words[6]);
    up_data_seed    = int'(scenario_words[7]);
    up_noise_seed   = scenario_words[8];
    sc_bins         = int'(scenario_words[9]);
    sc_dopp_start   = int'(scenario_words[10]);
    sc_dopp_step    = int'(scenario_words[11]);
    sc_dwell        = int'(scenario_words[12]);
    sc_level_manual = int'(scenario_words[13]);
    sc_level_shift  = int'(scenario_words[14]);
    up_edge         = int'(scenario_words[15][15:0]);
    up_alternate    = scenario_words[15][16];

    // reject a file that is missing or out of range
    if (up_code > 3 || up_phi0 > 2045 || up_amplitude > 127 || up_noise > 255 ||
        up_symbol_chips < 16 || up_symbol_chips > 1023 || up_data_seed == 0 ||
        up_data_seed > 65535 || up_noise_seed == 0 || sc_dwell < 1 || sc_dwell > 2 ||
        sc_bins < 1 || sc_bins > 32 || up_edge >= up_symbol_chips || scenario_words[15][31:17] != 0)
        bench_fail($sformatf("scenario %s has parameters out of range", name));

    data_state = up_data_seed[15:0];
    for (int m = 0; m < 8192; m++) begin
        data_bits[m] = up_alternate ? m[0] : data_state[0];
        data_state = lfsr_next(data_state);
    end
    for (int a = 0; a < 1024; a++) begin
        angle = 2.0 * 3.141592653589793 * a / 1024.0;
        carrier_cos[a] = int'($floor(up_amplitude * $cos(angle) + 0.5));
        carrier_sin[a] = int'($floor(up_amplitude * $sin(angle) + 0.5));
    end
    $display("[%0t] scenario %s: code %0d, phase %0d, step %0d, amplitude %0d, noise %0d, %0d chips a symbol",
             $time, name, up_code, up_phi0, up_step, up_amplitude, up_noise, up_symbol_chips);
    if (up_alternate || up_edge != 0)
        $display("[%0t] scenario %s: %s data, symbol edges %0d chips early", $time, name,
                 up_alternate ? "alternating" : "register", up_edge);
endtask

// Restart at sample k = 0
task automatic uplink_restart();
    int u;
    up_k = 0;
    up_t = (BLOCK - up_phi0) % BLOCK;
    u = BLOCK - up_phi0 + 2 * up_edge;
    up_symbols = u / (2 * up_symbol_chips);
    up_symbol_pos = u % (2 * up_symbol_chips);
    up_data = up_data_seed[15:0];
    for (int m = 0; m < int'(up_symbols); m++)
        up_data = lfsr_next(up_data);
    if (up_alternate)
        up_data = 16'(up_symbols[0]);
    up_phase = up_phase0;
    up_noise_state = up_noise_seed;
    up_code_hold = 0;
endtask

// Make sample k and step to k + 1
task automatic uplink_next(output logic [7:0] sample_i, output logic [7:0] sample_q);
    int sign;
    int angle;
    int noise_i;
    int noise_q;
    sign = code_chip(up_code, up_t >> 1) ? -1 : 1;
    if (up_data[0])
        sign = -sign;
    if (!up_signal_on)
        sign = 0;
    angle = int'(up_phase >> 22);
    up_noise_state = xorshift_next(up_noise_state);
    noise_i = noise_value(up_noise_state);
    up_noise_state = xorshift_next(up_noise_state);
    noise_q = noise_value(up_noise_state);
    sample_i = 8'(clamp8(sign * carrier_cos[angle] + noise_i));
    sample_q = 8'(clamp8(sign * carrier_sin[angle] + noise_q));

    up_k++;
    up_phase = up_phase + up_step;

    // a held step repeats the code and data position, which delays the code by one sample
    if (up_code_hold) begin
        up_code_hold = 0;
        up_phi0 = (up_phi0 + 1) % BLOCK;
        return;
    end
    up_t = (up_t == BLOCK - 1) ? 0 : up_t + 1;
    up_symbol_pos++;
    if (up_symbol_pos == 2 * up_symbol_chips) begin
        up_symbol_pos = 0;
        up_symbols++;
        up_data = up_alternate ? 16'(!up_data[0]) : lfsr_next(up_data);
    end
endtask
