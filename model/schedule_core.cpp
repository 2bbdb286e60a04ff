// Schedule cycle model core

#include <algorithm>
#include <atomic>
#include <climits>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <thread>
#include <vector>

namespace {

const long NEVER = LONG_MAX / 4;
const int BLOCK = 256;

struct Params {
    int latency = 840;
    int write_offset = 16;
    int read_offset = 6;
    int out_offset = 4;
    int release_delay = 2;
    int banks = 4;
    int list_max = 16;
    int prefetch = 2;
    int reorder_steps = 1024;
    int copy_cycles = 30;
};

struct Sector {
    int count = 0;
    int gap = 0;
    std::vector<std::pair<int, int>> holes;
};

enum Violation {
    V_REORDER_CONFLICT,
    V_OVERWRITE,
    V_SURVIVOR_READ,
    V_SURVIVOR_WRITE,
    V_BANK_IN_SECTOR,
    V_LIST_IN_SECTOR,
    V_LATE_READ,
    V_LATENCY,
    V_ORDER,
    V_DEADLOCK,
    V_COUNT
};

const char *violation_names[V_COUNT] = {
    "reorder_conflict", "overwrite", "survivor_read", "survivor_write", "bank_in_sector",
    "list_in_sector", "late_read", "latency", "order", "deadlock",
};

struct Block {
    int sector;
    int index;
    int first;
    int count;
    bool last;
    long accept;
    int bank;
    long pos;
    int words;
    int written;
    long complete;
    long ready_read;
    long start;
    bool gapfree;
};

struct Segment {
    int block;
    int words;
    bool write;
};

struct Pass {
    long ready;
    int segments;
    Segment segment[2];
    int releases;
    int release[2];
    int length;
};

struct Entry {
    int block;
    int word;
    long release;
};

struct Result {
    long stalls = 0;
    long stall_cycles = 0;
    long stall_bank = 0;
    long stall_list = 0;
    long stall_copy = 0;
    long violations = 0;
    long count[V_COUNT] = {};
    long first_cycle[V_COUNT];
    long first_symbol[V_COUNT];
    long max_latency = 0;
    long min_latency = NEVER;
    int max_list = 0;
    int max_passes = 0;
    long min_slack = NEVER;
    long min_read_margin = NEVER;
    long cycles = 0;
    std::vector<long> sector_accept;
    std::vector<long> sector_stall;
    std::vector<long> sector_first_out;
    std::vector<long> sector_last_out;
    std::vector<long> sector_min_latency;
    std::vector<long> sector_max_latency;

    Result() {
        for (int v = 0; v < V_COUNT; v++) {
            first_cycle[v] = -1;
            first_symbol[v] = -1;
        }
    }
};

struct Model {
    const Params &p;
    const std::vector<Sector> &sectors;
    FILE *trace;
    Result result;
    long cycle = 0;

    Model(const Params &params, const std::vector<Sector> &list, FILE *trace_file)
        : p(params), sectors(list), trace(trace_file) {}

    void flag(Violation v, long symbol) {
        result.violations++;
        if (result.count[v]++ == 0) {
            result.first_cycle[v] = cycle;
            result.first_symbol[v] = symbol;
        }
        if (trace)
            fprintf(trace, "%ld violation %s symbol %ld\n", cycle, violation_names[v], symbol);
    }

    Result run();
};

Result Model::run() {
    int total = 0;
    for (const Sector &sector : sectors)
        total += sector.count;
    const int sector_count = (int)sectors.size();

    std::vector<long> accept(total, -1), read_at(total, -1);
    std::vector<int> symbol_sector(total, 0), symbol_block(total, 0);
    std::vector<Block> blocks;
    blocks.reserve(total / BLOCK + 2 * sector_count + 2);

    result.sector_accept.assign(sector_count, -1);
    result.sector_stall.assign(sector_count, 0);
    result.sector_first_out.assign(sector_count, -1);
    result.sector_last_out.assign(sector_count, -1);
    result.sector_min_latency.assign(sector_count, NEVER);
    result.sector_max_latency.assign(sector_count, 0);

    // Survivor banks and pass queue
    std::vector<int> bank_owner(p.banks, -1);
    std::vector<long> bank_free(p.banks, 0);
    int next_bank = 0;
    int block_in_sector = -1;
    int survivor_next = 0;
    std::vector<Pass> passes;
    size_t next_pass = 0;
    int running = -1;
    long pass_start = 0;
    int pass_cycle_in_segment = 0;
    int pass_segment = 0;

    // Reorder buffer
    const int ring = p.read_offset + 1;
    const long reorder_words = p.reorder_steps / 2;
    std::vector<int> slot_owner(p.reorder_steps, -1);
    std::vector<char> slot_read(p.reorder_steps, 1);
    std::vector<int> pending_block(ring, -1), pending_word(ring, -1);
    long next_position = 0;

    // Reader and output
    std::vector<Entry> buffer;
    size_t read_block = 0;
    int read_word = 0;
    size_t scheduled = 0;
    long previous_end = 0;
    size_t out_block = 0;
    int list_count = 0;
    int emitted = 0;

    // Source
    int source_sector = 0;
    int source_symbol = 0;
    int symbol_id = 0;
    long offer = sectors.empty() ? NEVER : sectors[0].gap;
    long copy_until = -1;
    size_t hole = 0;
    bool sector_gapfree = true;

    long limit = 0;
    for (const Sector &sector : sectors) {
        limit += sector.count + sector.gap + 1;
        for (auto &h : sector.holes)
            limit += h.second;
    }
    limit += 20L * p.latency + 4L * total + 100000;

    for (cycle = 0; emitted < total; cycle++) {
        const long t = cycle;
        if (t > limit) {
            flag(V_DEADLOCK, emitted);
            break;
        }

        // Accept a symbol
        if (source_sector < sector_count && t >= offer) {
            const Sector &sector = sectors[source_sector];
            bool first = source_symbol == 0;
            bool starts_block = source_symbol % BLOCK == 0;
            bool bank_ok = bank_owner[next_bank] < 0 && bank_free[next_bank] <= t;
            bool list_ok = list_count < p.list_max;
            bool copy_ok = t > copy_until;
            bool ready = true;
            if (first) {
                ready = bank_ok && list_ok && copy_ok;
                if (!ready) {
                    if (t == offer) {
                        result.stalls++;
                        result.stall_bank += !bank_ok;
                        result.stall_list += !list_ok;
                        result.stall_copy += !copy_ok;
                        if (trace)
                            fprintf(trace, "%ld stall sector %d bank %d list %d copy %d\n", t,
                                    source_sector, !bank_ok, !list_ok, !copy_ok);
                    }
                    result.stall_cycles++;
                    result.sector_stall[source_sector]++;
                }
            } else if (starts_block) {
                if (!bank_ok)
                    flag(V_BANK_IN_SECTOR, symbol_id);
                if (!list_ok)
                    flag(V_LIST_IN_SECTOR, symbol_id);
            }
            if (ready) {
                if (first) {
                    next_position += next_position & 1;
                    result.sector_accept[source_sector] = t;
                    block_in_sector = -1;
                    hole = 0;
                    sector_gapfree = sector.holes.empty();
                }
                if (starts_block) {
                    Block block;
                    block_in_sector++;
                    block.sector = source_sector;
                    block.index = block_in_sector;
                    block.first = symbol_id;
                    block.count = std::min(BLOCK, sector.count - source_symbol);
                    block.last = source_symbol + block.count == sector.count;
                    block.accept = t;
                    block.bank = next_bank;
                    block.pos = next_position;
                    block.words = (block.count + 1) / 2;
                    block.written = 0;
                    block.complete = -1;
                    block.ready_read = -1;
                    block.start = -1;
                    block.gapfree = sector_gapfree;
                    bank_owner[next_bank] = (int)blocks.size();
                    if (trace)
                        fprintf(trace, "%ld block %zu sector %d index %d bank %d pos %ld\n", t,
                                blocks.size(), source_sector, block.index, next_bank, next_position);
                    next_bank = (next_bank + 1) % p.banks;
                    blocks.push_back(block);
                    list_count++;
                    result.max_list = std::max(result.max_list, list_count);
                }
                accept[symbol_id] = t;
                symbol_sector[symbol_id] = source_sector;
                symbol_block[symbol_id] = (int)blocks.size() - 1;
                next_position++;
                symbol_id++;
                source_symbol++;
                if (source_symbol == sector.count) {
                    copy_until = t + p.copy_cycles;
                    source_sector++;
                    source_symbol = 0;
                    offer = source_sector < sector_count ? t + sectors[source_sector].gap + 1 : NEVER;
                } else {
                    long idle = 0;
                    if (hole < sector.holes.size() && sector.holes[hole].first == source_symbol - 1)
                        idle = sector.holes[hole++].second;
                    offer = t + 1 + idle;
                }
            }
        }

        // Write a survivor step
        if (survivor_next < symbol_id && accept[survivor_next] + p.write_offset == t) {
            int id = symbol_block[survivor_next];
            Block &block = blocks[id];
            if (bank_owner[block.bank] != id)
                flag(V_SURVIVOR_WRITE, survivor_next);
            if (survivor_next == block.first + block.count - 1) {
                block.complete = t;
                Pass pass;
                pass.ready = t + 1;
                pass.segments = 0;
                pass.releases = 0;
                if (block.last) {
                    pass.segment[pass.segments++] = {id, block.words, true};
                    pass.release[pass.releases++] = id;
                    if (block.index > 0) {
                        pass.segment[pass.segments++] = {id - 1, BLOCK / 2, true};
                        pass.release[pass.releases++] = id - 1;
                    }
                } else if (block.index > 0) {
                    pass.segment[pass.segments++] = {id, BLOCK / 2, false};
                    pass.segment[pass.segments++] = {id - 1, BLOCK / 2, true};
                    pass.release[pass.releases++] = id - 1;
                }
                pass.length = 0;
                for (int s = 0; s < pass.segments; s++)
                    pass.length += pass.segment[s].words;
                if (pass.segments)
                    passes.push_back(pass);
                int queued = (int)(passes.size() - next_pass) + (running >= 0);
                result.max_passes = std::max(result.max_passes, queued);
            }
            survivor_next++;
        }

        // Run the traceback engine
        if (running < 0 && next_pass < passes.size() && passes[next_pass].ready <= t) {
            running = (int)next_pass++;
            pass_start = t;
            pass_segment = 0;
            pass_cycle_in_segment = 0;
            if (trace)
                fprintf(trace, "%ld pass start block %d length %d\n", t,
                        passes[running].segment[0].block, passes[running].length);
        }
        if (running >= 0) {
            Pass &pass = passes[running];
            const Segment &segment = pass.segment[pass_segment];
            const Block &block = blocks[segment.block];
            if (bank_owner[block.bank] != segment.block || block.complete < 0 || block.complete >= t)
                flag(V_SURVIVOR_READ, block.first);
            int word = segment.words - 1 - pass_cycle_in_segment;
            if (segment.write) {
                int slot = (int)((t + p.read_offset) % ring);
                pending_block[slot] = segment.block;
                pending_word[slot] = word;
            }
            if (++pass_cycle_in_segment == segment.words) {
                pass_cycle_in_segment = 0;
                pass_segment++;
            }
            if (pass_segment == pass.segments) {
                for (int r = 0; r < pass.releases; r++) {
                    int bank = blocks[pass.release[r]].bank;
                    if (bank_owner[bank] == pass.release[r]) {
                        bank_owner[bank] = -1;
                        bank_free[bank] = t + p.release_delay;
                    }
                }
                if (trace)
                    fprintf(trace, "%ld pass end, began %ld\n", t, pass_start);
                running = -1;
            }
        }

        // Write a reorder word
        int written_bank = -1;
        {
            int slot = (int)(t % ring);
            if (pending_block[slot] >= 0) {
                Block &block = blocks[pending_block[slot]];
                int word = pending_word[slot];
                long position = block.pos + 2 * word;
                long global_word = (position >> 1) % reorder_words;
                written_bank = (int)(global_word & 1);
                for (int half = 0; half < 2; half++) {
                    int index = (int)((position + half) % p.reorder_steps);
                    if (slot_owner[index] >= 0 && !slot_read[index])
                        flag(V_OVERWRITE, slot_owner[index]);
                    bool valid = 2 * word + half < block.count;
                    slot_owner[index] = valid ? block.first + 2 * word + half : -1;
                    slot_read[index] = !valid;
                }
                if (++block.written == block.words)
                    block.ready_read = t + 1;
                pending_block[slot] = -1;
            }
        }

        // Schedule block outputs
        while (scheduled < blocks.size() && blocks[scheduled].ready_read >= 0) {
            Block &block = blocks[scheduled];
            long ready = block.ready_read + p.out_offset;
            long due = block.accept + p.latency;
            block.start = std::max(std::max(due, ready), previous_end);
            if (block.gapfree)
                result.min_slack = std::min(result.min_slack, due - ready);
            previous_end = block.start + block.count;
            for (Entry &entry : buffer) {
                if (entry.block == (int)scheduled) {
                    int last = std::min(2 * entry.word + 1, block.count - 1);
                    entry.release = block.start + last - p.out_offset + 1;
                }
            }
            scheduled++;
        }

        // Read a reorder word
        int read_bank = -1;
        while (!buffer.empty() && buffer.front().release <= t)
            buffer.erase(buffer.begin());
        if ((int)buffer.size() < p.prefetch && read_block < blocks.size()) {
            Block &block = blocks[read_block];
            if (block.ready_read >= 0 && block.ready_read <= t) {
                long position = block.pos + 2 * read_word;
                long global_word = (position >> 1) % reorder_words;
                int bank = (int)(global_word & 1);
                if (bank != written_bank) {
                    read_bank = bank;
                    for (int half = 0; half < 2; half++) {
                        int index = (int)((position + half) % p.reorder_steps);
                        bool valid = 2 * read_word + half < block.count;
                        if (valid) {
                            int expected = block.first + 2 * read_word + half;
                            if (slot_owner[index] != expected)
                                flag(V_OVERWRITE, expected);
                            slot_read[index] = 1;
                            read_at[expected] = t;
                        }
                    }
                    Entry entry = {(int)read_block, read_word, NEVER};
                    if (block.start >= 0) {
                        int last = std::min(2 * read_word + 1, block.count - 1);
                        entry.release = block.start + last - p.out_offset + 1;
                    }
                    buffer.push_back(entry);
                    if (++read_word == block.words) {
                        read_word = 0;
                        read_block++;
                    }
                }
            }
        }

        // Check the reorder ports
        if (read_bank >= 0 && read_bank == written_bank)
            flag(V_REORDER_CONFLICT, -1);

        // Send a step
        if (out_block < blocks.size()) {
            Block &block = blocks[out_block];
            if (block.start >= 0 && t >= block.start) {
                int step = (int)(t - block.start);
                int id = block.first + step;
                if (id != emitted)
                    flag(V_ORDER, id);
                if (read_at[id] < 0 || read_at[id] > t - p.out_offset)
                    flag(V_LATE_READ, id);
                else
                    result.min_read_margin = std::min(result.min_read_margin, t - p.out_offset - read_at[id]);
                long latency = t - accept[id];
                int sector = symbol_sector[id];
                if (block.gapfree && latency != p.latency)
                    flag(V_LATENCY, id);
                result.max_latency = std::max(result.max_latency, latency);
                result.min_latency = std::min(result.min_latency, latency);
                result.sector_min_latency[sector] = std::min(result.sector_min_latency[sector], latency);
                result.sector_max_latency[sector] = std::max(result.sector_max_latency[sector], latency);
                if (result.sector_first_out[sector] < 0)
                    result.sector_first_out[sector] = t;
                result.sector_last_out[sector] = t;
                emitted++;
                if (step == block.count - 1) {
                    list_count--;
                    out_block++;
                }
            }
        }
    }
    result.cycles = cycle;
    return result;
}

// Command line

bool parse_param(Params &p, const char *arg) {
    struct Name {
        const char *name;
        int *value;
    } names[] = {
        {"--latency=", &p.latency}, {"--write-offset=", &p.write_offset},
        {"--read-offset=", &p.read_offset}, {"--out-offset=", &p.out_offset},
        {"--release-delay=", &p.release_delay},
        {"--banks=", &p.banks}, {"--list=", &p.list_max}, {"--prefetch=", &p.prefetch},
        {"--reorder=", &p.reorder_steps}, {"--copy=", &p.copy_cycles},
    };
    for (const Name &n : names) {
        size_t length = strlen(n.name);
        if (strncmp(arg, n.name, length) == 0) {
            *n.value = atoi(arg + length);
            return true;
        }
    }
    return false;
}

void print_summary(FILE *out, const Result &r) {
    fprintf(out, "stalls %ld stall_cycles %ld stall_bank %ld stall_list %ld stall_copy %ld\n",
            r.stalls, r.stall_cycles, r.stall_bank, r.stall_list, r.stall_copy);
    fprintf(out, "violations %ld\n", r.violations);
    for (int v = 0; v < V_COUNT; v++) {
        if (r.count[v])
            fprintf(out, "violation %s count %ld first_cycle %ld symbol %ld\n", violation_names[v],
                    r.count[v], r.first_cycle[v], r.first_symbol[v]);
    }
    fprintf(out, "latency %ld %ld\n", r.min_latency, r.max_latency);
    fprintf(out, "max_list %d max_passes %d\n", r.max_list, r.max_passes);
    fprintf(out, "min_slack %ld min_read_margin %ld cycles %ld\n", r.min_slack, r.min_read_margin, r.cycles);
    for (size_t s = 0; s < r.sector_accept.size(); s++) {
        fprintf(out, "sector %zu accept %ld stall %ld first_out %ld last_out %ld latency %ld %ld\n", s,
                r.sector_accept[s], r.sector_stall[s], r.sector_first_out[s], r.sector_last_out[s],
                r.sector_min_latency[s], r.sector_max_latency[s]);
    }
}

int run_sequence(const Params &p, const char *trace_path) {
    std::vector<Sector> sectors;
    char line[65536];
    while (fgets(line, sizeof line, stdin)) {
        char *text = line;
        while (*text == ' ' || *text == '\t')
            text++;
        if (*text == '#' || *text == '\n' || *text == 0)
            continue;
        Sector sector;
        int used = 0;
        if (sscanf(text, "%d %d%n", &sector.count, &sector.gap, &used) != 2) {
            fprintf(stderr, "bad sector line: %s", line);
            return 2;
        }
        text += used;
        int after, idle;
        while (sscanf(text, " %d:%d%n", &after, &idle, &used) == 2) {
            sector.holes.push_back({after, idle});
            text += used;
        }
        sectors.push_back(sector);
    }
    FILE *trace = trace_path ? fopen(trace_path, "w") : nullptr;
    Model model(p, sectors, trace);
    Result r = model.run();
    if (trace)
        fclose(trace);
    print_summary(stdout, r);
    return 0;
}

struct Point {
    std::vector<Sector> sectors;
    std::string label;
    Result result;
};

void run_points(const Params &p, std::vector<Point> &points, int threads) {
    std::atomic<size_t> next(0);
    auto work = [&]() {
        for (;;) {
            size_t index = next.fetch_add(1);
            if (index >= points.size())
                return;
            Model model(p, points[index].sectors, nullptr);
            points[index].result = model.run();
            points[index].sectors.clear();
            points[index].sectors.shrink_to_fit();
        }
    };
    std::vector<std::thread> pool;
    for (int i = 0; i < threads; i++)
        pool.emplace_back(work);
    for (std::thread &thread : pool)
        thread.join();

    for (const Point &point : points) {
        const Result &r = point.result;
        int first = -1;
        for (int v = 0; v < V_COUNT && first < 0; v++)
            if (r.count[v])
                first = v;
        printf("%s %ld %ld %ld %ld %ld %ld %d %ld %ld %s\n", point.label.c_str(), r.stalls,
               r.stall_cycles, r.stall_bank, r.stall_list, r.violations, r.max_latency, r.max_list,
               r.min_slack, r.min_read_margin, first < 0 ? "-" : violation_names[first]);
    }
}

std::vector<Sector> equal_sectors(int first, int count, int gap, int repeat) {
    std::vector<Sector> sectors;
    if (first > 0) {
        Sector sector;
        sector.count = first;
        sectors.push_back(sector);
    }
    for (int i = 0; i < repeat; i++) {
        Sector sector;
        sector.count = count;
        sector.gap = sectors.empty() ? 0 : gap;
        sectors.push_back(sector);
    }
    return sectors;
}

// Equal sectors, optionally after one leading sector of another length
int run_sweep(const Params &p, int first_lo, int first_hi, int count_lo, int count_hi, int gap_lo,
              int gap_hi, int gap_step, int repeat, int threads) {
    std::vector<Point> points;
    for (int first = first_lo; first <= first_hi; first++) {
        for (int count = count_lo; count <= count_hi; count++) {
            for (int gap = gap_lo; gap <= gap_hi; gap += gap_step) {
                Point point;
                point.sectors = equal_sectors(first, count, gap, repeat);
                point.label = std::to_string(first) + " " + std::to_string(count) + " " + std::to_string(gap);
                points.push_back(std::move(point));
            }
        }
    }
    run_points(p, points, threads);
    return 0;
}

// Random sequences of sectors within the given length and gap ranges
int run_random(const Params &p, int count_lo, int count_hi, int gap_lo, int gap_hi, int sequences,
               int repeat, unsigned seed, int threads) {
    std::vector<Point> points;
    unsigned long state = seed * 2654435761UL + 1;
    auto draw = [&](int lo, int hi) {
        state = state * 6364136223846793005UL + 1442695040888963407UL;
        return lo + (int)((state >> 33) % (unsigned long)(hi - lo + 1));
    };
    for (int s = 0; s < sequences; s++) {
        Point point;
        for (int i = 0; i < repeat; i++) {
            Sector sector;
            // Draw short and long sectors alike, so that mixes of the two
            // appear in most sequences
            sector.count = draw(0, 1) ? draw(count_lo, std::min(count_hi, count_lo + 64)) : draw(count_lo, count_hi);
            sector.gap = i == 0 ? 0 : (draw(0, 1) ? gap_lo : draw(gap_lo, gap_hi));
            point.sectors.push_back(sector);
        }
        point.label = std::to_string(s);
        points.push_back(std::move(point));
    }
    run_points(p, points, threads);
    return 0;
}

}  // namespace

int main(int argc, char **argv) {
    Params p;
    std::vector<const char *> words;
    const char *trace = nullptr;
    int threads = 1;
    int repeat = 6;
    for (int i = 1; i < argc; i++) {
        if (parse_param(p, argv[i]))
            continue;
        if (strncmp(argv[i], "--trace=", 8) == 0)
            trace = argv[i] + 8;
        else if (strncmp(argv[i], "--threads=", 10) == 0)
            threads = atoi(argv[i] + 10);
        else if (strncmp(argv[i], "--repeat=", 9) == 0)
            repeat = atoi(argv[i] + 9);
        else
            words.push_back(argv[i]);
    }
    int gap_step = 1;
    unsigned seed = 1;
    for (size_t i = 0; i < words.size(); i++) {
        if (strncmp(words[i], "step=", 5) == 0)
            gap_step = atoi(words[i] + 5);
        if (strncmp(words[i], "seed=", 5) == 0)
            seed = (unsigned)atoi(words[i] + 5);
    }
    threads = std::max(1, std::min(threads, 4));
    if (!words.empty() && strcmp(words[0], "run") == 0)
        return run_sequence(p, trace);
    if (words.size() >= 5 && strcmp(words[0], "sweep") == 0)
        return run_sweep(p, 0, 0, atoi(words[1]), atoi(words[2]), atoi(words[3]), atoi(words[4]), gap_step,
                         repeat, threads);
    if (words.size() >= 7 && strcmp(words[0], "mixed") == 0)
        return run_sweep(p, atoi(words[1]), atoi(words[2]), atoi(words[3]), atoi(words[4]), atoi(words[5]),
                         atoi(words[6]), gap_step, repeat, threads);
    if (words.size() >= 6 && strcmp(words[0], "random") == 0)
        return run_random(p, atoi(words[1]), atoi(words[2]), atoi(words[3]), atoi(words[4]), atoi(words[5]),
                          repeat, seed, threads);
    fprintf(stderr, "usage: schedule_core [options] run < SECTORS\n"
                    "       schedule_core [options] sweep N_LO N_HI GAP_LO GAP_HI [step=S]\n"
                    "       schedule_core [options] mixed P_LO P_HI N_LO N_HI GAP_LO GAP_HI [step=S]\n"
                    "       schedule_core [options] random N_LO N_HI GAP_LO GAP_HI SEQUENCES [seed=S]\n");
    return 2;
}
