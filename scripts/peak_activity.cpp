// Peak activity of a netlist simulation: every signal bit at the toggle count of
// its own busiest window, written as a dump of one window length
//
//   peak_activity --vcd IN --out OUT --clock SCOPE.NAME --period-ps P --window CYCLES --step CYCLES
//                 --from-cycles N --run-cycles N
//
// Windows and steps count rising edges of the clock, so a simulator that rounds the
// period to its time precision still gives whole cycles. The dump written runs at P.

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

struct Signal {
    std::string code;
    int width = 1;
    int first_bit = 0;  // index of bit 0 in the bit tables
};

[[noreturn]] void fail(const std::string &message) {
    std::printf("FAIL %s\n", message.c_str());
    std::exit(1);
}

std::string argument(int argc, char **argv, const char *name) {
    for (int i = 1; i + 1 < argc; i++) {
        if (std::strcmp(argv[i], name) == 0) {
            return argv[i + 1];
        }
    }
    fail(std::string("missing option ") + name);
}

long long number(const std::string &text, const char *name) {
    char *end = nullptr;
    long long value = std::strtoll(text.c_str(), &end, 10);
    if (text.empty() || *end != '\0' || value <= 0) {
        fail(std::string("option ") + name + " is not a positive integer: " + text);
    }
    return value;
}

}  // namespace

int main(int argc, char **argv) {
    const std::string in_path = argument(argc, argv, "--vcd");
    const std::string out_path = argument(argc, argv, "--out");
    const long long period = number(argument(argc, argv, "--period-ps"), "--period-ps");
    const long long window = number(argument(argc, argv, "--window"), "--window");
    const long long step = number(argument(argc, argv, "--step"), "--step");
    const long long from = number(argument(argc, argv, "--from-cycles"), "--from-cycles");
    const long long run_cycles = number(argument(argc, argv, "--run-cycles"), "--run-cycles");
    const std::string clock_name = argument(argc, argv, "--clock");
    if (window % step != 0) {
        fail("the window is not a whole number of steps");
    }
    const int window_steps = static_cast<int>(window / step);

    std::ifstream in(in_path);
    std::vector<char> buffer(1 << 24);
    in.rdbuf()->pubsetbuf(buffer.data(), buffer.size());
    if (!in) {
        fail("cannot read " + in_path);
    }

    // Header
    // Kept as written, so that the peak dump names every signal as the simulation did.
    std::vector<std::string> header;
    std::vector<Signal> signals;
    std::unordered_map<std::string, int> by_code;
    int bits = 0;
    long long unit_ps = 0;
    std::string line;
    bool definitions_ended = false;
    std::string pending;
    std::vector<std::string> scopes;
    int clock_bit = -1;
    while (std::getline(in, line)) {
        header.push_back(line);
        pending += " " + line;
        if (pending.find("$end") == std::string::npos) {
            continue;
        }
        std::istringstream words(pending);
        std::string keyword;
        words >> keyword;
        if (keyword == "$timescale") {
            long long count = 0;
            std::string unit;
            words >> count >> unit;
            if (unit == "$end" || unit.empty()) {
                std::string joined = std::to_string(count);
                fail("unparsed time scale:" + pending);
            }
            const std::unordered_map<std::string, long long> scale = {{"ps", 1}, {"ns", 1000}, {"us", 1000000}};
            if (!scale.count(unit)) {
                fail("time unit " + unit + " is not ps, ns or us");
            }
            unit_ps = count * scale.at(unit);
        } else if (keyword == "$scope") {
            std::string kind;
            std::string name;
            words >> kind >> name;
            scopes.push_back(name);
        } else if (keyword == "$upscope") {
            if (scopes.empty()) {
                fail("unbalanced scopes in the header");
            }
            scopes.pop_back();
        } else if (keyword == "$var") {
            std::string kind;
            std::string reference;
            Signal signal;
            words >> kind >> signal.width >> signal.code >> reference;
            if (signal.width < 1 || signal.code.empty() || reference.empty()) {
                fail("unparsed variable:" + pending);
            }
            if (!by_code.count(signal.code)) {
                signal.first_bit = bits;
                bits += signal.width;
                by_code[signal.code] = static_cast<int>(signals.size());
                signals.push_back(signal);
            }
            std::string path;
            for (const std::string &scope : scopes) {
                path += scope + ".";
            }
            if (path + reference == clock_name && signal.width == 1) {
                clock_bit = signals[by_code[signal.code]].first_bit;
            }
        } else if (keyword == "$enddefinitions") {
            definitions_ended = true;
            break;
        }
        pending.clear();
    }
    if (!definitions_ended || unit_ps == 0 || signals.empty()) {
        fail("the dump has no complete header with a time scale and variables");
    }
    if (clock_bit < 0) {
        fail("the dump has no one-bit signal " + clock_name);
    }
    if (period % unit_ps != 0) {
        fail("the period is not a whole number of the dump's time steps");
    }

    // Identifiers of up to three characters index a table, longer ones the map
    const int radix = 94;
    std::vector<int> short_codes(radix + radix * radix + radix * radix * radix + 1, -1);
    auto code_value = [&](const char *text, size_t length) -> long long {
        long long value = 0;
        for (size_t i = 0; i < length; i++) {
            const int digit = static_cast<unsigned char>(text[i]) - 32;
            if (digit < 1 || digit > radix) {
                return -1;
            }
            value = value * radix + digit;
        }
        return value;
    };
    for (const auto &[code, index] : by_code) {
        if (code.size() <= 3) {
            const long long value = code_value(code.data(), code.size());
            if (value < 0) {
                fail("identifier outside the printable characters: " + code);
            }
            short_codes[value] = index;
        }
    }
    auto find_signal = [&](const char *text, size_t length) -> int {
        if (length >= 1 && length <= 3) {
            const long long value = code_value(text, length);
            return value < 0 ? -1 : short_codes[value];
        }
        auto found = by_code.find(std::string(text, length));
        return found == by_code.end() ? -1 : found->second;
    };

    // Value changes
    // Toggles are counted between known values, so a bit that passes through x
    // from 0 to 1 toggles once. Changes listed by $dumpvars, $dumpon and
    // $dumpoff set values and count nothing.
    std::vector<uint8_t> value(bits, 2);
    std::vector<uint8_t> start_value(bits, 2);
    std::vector<std::vector<uint16_t>> counts;  // [step][bit]
    long long now = -1;
    long long last_time = -1;
    bool in_block = false;
    bool started = false;
    long long changes = 0;
    long long cycle = 0;  // rising clock edges so far
    auto set_bit = [&](int bit, char level, bool counted) {
        uint8_t next = (level == '0') ? 0 : (level == '1') ? 1 : 2;
        if (next == 2) {
            return;
        }
        if (bit == clock_bit && value[bit] == 0 && next == 1) {
            cycle++;
            if (cycle == from + 1) {
                start_value = value;
                started = true;
            }
        }
        counted = counted && started;
        if (counted && value[bit] != 2 && value[bit] != next) {
            long long index = (cycle - from - 1) / step;
            while (static_cast<long long>(counts.size()) <= index) {
                counts.emplace_back(bits, 0);
            }
            if (counts[index][bit] == UINT16_MAX) {
                fail("more toggles in one step than the counter holds");
            }
            counts[index][bit]++;
            changes++;
        }
        value[bit] = next;
    };
    while (std::getline(in, line)) {
        if (line.empty()) {
            continue;
        }
        const char head = line[0];
        if (head == '#') {
            char *end = nullptr;
            now = std::strtoll(line.c_str() + 1, &end, 10);
            if (*end != '\0' || now < last_time) {
                fail("unparsed or backward time stamp: " + line);
            }
            last_time = now;
            continue;
        }
        if (head == '$') {
            if (line.rfind("$dumpvars", 0) == 0 || line.rfind("$dumpon", 0) == 0 ||
                line.rfind("$dumpoff", 0) == 0 || line.rfind("$dumpall", 0) == 0) {
                in_block = true;
            } else if (line.rfind("$end", 0) == 0) {
                in_block = false;
            } else if (line.rfind("$comment", 0) != 0) {
                fail("unparsed line: " + line);
            }
            continue;
        }
        const bool counted = !in_block;
        if (head == '0' || head == '1' || head == 'x' || head == 'X' || head == 'z' || head == 'Z') {
            const int index = find_signal(line.c_str() + 1, line.size() - 1);
            if (index < 0) {
                fail("unknown identifier: " + line);
            }
            set_bit(signals[index].first_bit, head, counted);
        } else if (head == 'b' || head == 'B') {
            const size_t space = line.find(' ');
            if (space == std::string::npos) {
                fail("unparsed vector change: " + line);
            }
            const int index = find_signal(line.c_str() + space + 1, line.size() - space - 1);
            if (index < 0) {
                fail("unknown identifier: " + line);
            }
            const Signal &signal = signals[index];
            const std::string digits = line.substr(1, space - 1);
            const int given = static_cast<int>(digits.size());
            const char fill = (digits[0] == '1') ? '0' : digits[0];
            for (int bit = 0; bit < signal.width; bit++) {
                const char level = (bit < given) ? digits[given - 1 - bit] : fill;
                set_bit(signal.first_bit + bit, level, counted);
            }
        } else if (head == 'r' || head == 'R') {
            continue;
        } else {
            fail("unparsed line: " + line);
        }
    }
    if (!started || last_time < 0) {
        fail("the dump holds no clock cycle after cycle " + std::to_string(from));
    }
    if (cycle < run_cycles - 1) {
        fail("the dump ends after " + std::to_string(cycle) + " clock cycles, before the run's " +
             std::to_string(run_cycles));
    }
    const long long whole_steps = (cycle - from) / step;
    if (whole_steps < window_steps) {
        fail("the dump covers " + std::to_string(whole_steps) + " steps after the start, fewer than the " +
             std::to_string(window_steps) + " of a window");
    }
    counts.resize(whole_steps, std::vector<uint16_t>(bits, 0));

    // Busiest window of each bit, by sliding sums over whole steps
    const long long windows = whole_steps - window_steps + 1;
    std::vector<uint32_t> peak(bits, 0);
    std::vector<uint32_t> running(bits, 0);
    std::vector<uint64_t> window_total(windows, 0);
    for (long long s = 0; s < whole_steps; s++) {
        for (int bit = 0; bit < bits; bit++) {
            running[bit] += counts[s][bit];
            if (s >= window_steps) {
                running[bit] -= counts[s - window_steps][bit];
            }
            if (s >= window_steps - 1) {
                peak[bit] = std::max(peak[bit], running[bit]);
                window_total[s - window_steps + 1] += running[bit];
            }
        }
    }
    long long busiest = 0;
    for (long long w = 1; w < windows; w++) {
        if (window_total[w] > window_total[busiest]) {
            busiest = w;
        }
    }
    uint64_t peak_total = 0;
    int toggling = 0;
    for (int bit = 0; bit < bits; bit++) {
        peak_total += peak[bit];
        toggling += (peak[bit] > 0);
    }

    // Peak dump
    // Each bit toggles its peak count of times, evenly over one window from its
    // value at the start, and the dump ends exactly one window after time 0.
    const long long duration = window * period / unit_ps;
    std::ofstream out(out_path);
    if (!out) {
        fail("cannot write " + out_path);
    }
    for (const std::string &text : header) {
        out << text << "\n";
    }
    std::vector<uint8_t> level(bits);
    for (int bit = 0; bit < bits; bit++) {
        level[bit] = (start_value[bit] == 1) ? 1 : 0;
    }
    auto write_value = [&](const Signal &signal) {
        if (signal.width == 1) {
            out << static_cast<char>('0' + level[signal.first_bit]) << signal.code << "\n";
            return;
        }
        std::string digits(signal.width, '0');
        for (int bit = 0; bit < signal.width; bit++) {
            digits[signal.width - 1 - bit] = static_cast<char>('0' + level[signal.first_bit + bit]);
        }
        out << "b" << digits << " " << signal.code << "\n";
    };
    out << "#0\n$dumpvars\n";
    for (const Signal &signal : signals) {
        write_value(signal);
    }
    out << "$end\n";

    std::vector<int> owner(bits);
    for (int index = 0; index < static_cast<int>(signals.size()); index++) {
        for (int bit = 0; bit < signals[index].width; bit++) {
            owner[signals[index].first_bit + bit] = index;
        }
    }
    std::vector<std::pair<long long, int>> events;
    events.reserve(peak_total);
    for (int bit = 0; bit < bits; bit++) {
        for (uint32_t k = 0; k < peak[bit]; k++) {
            const long long time = (2 * static_cast<long long>(k) + 1) * duration / (2 * peak[bit]);
            events.emplace_back(std::max(1LL, time), bit);
        }
    }
    std::sort(events.begin(), events.end());
    size_t i = 0;
    while (i < events.size()) {
        const long long time = events[i].first;
        out << "#" << time << "\n";
        std::vector<int> touched;
        for (; i < events.size() && events[i].first == time; i++) {
            const int bit = events[i].second;
            level[bit] ^= 1;
            if (touched.empty() || touched.back() != owner[bit]) {
                touched.push_back(owner[bit]);
            }
        }
        std::sort(touched.begin(), touched.end());
        touched.erase(std::unique(touched.begin(), touched.end()), touched.end());
        for (int index : touched) {
            write_value(signals[index]);
        }
    }
    out << "#" << duration << "\n";
    out.close();
    if (!out) {
        fail("could not finish " + out_path);
    }

    const double cycles = static_cast<double>(window);
    std::printf("dump: %zu signals, %d bits, %lld clock cycles, %lld toggles counted after cycle %lld over %lld "
                "steps of %lld cycles\n", signals.size(), bits, cycle, changes, from, whole_steps, step);
    std::printf("busiest single window: from cycle %lld, %.1f toggles per cycle\n", from + busiest * step,
                window_total[busiest] / cycles);
    std::printf("peak of every bit: %.1f toggles per cycle, %d bits toggle, %.3f times the busiest window\n",
                peak_total / cycles, toggling, static_cast<double>(peak_total) / window_total[busiest]);
    std::printf("FIGURE peak_toggles_per_cycle %.1f\n", peak_total / cycles);
    std::printf("FIGURE busiest_window_toggles_per_cycle %.1f\n", window_total[busiest] / cycles);
    std::printf("FIGURE busiest_window_from_cycle %lld\n", from + busiest * step);
    return 0;
}
