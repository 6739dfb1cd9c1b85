// Window stage testbench

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vwindow_stage.h"
#include "verilated.h"

// The producer behaves as the fetcher does: its window grows as words land
// and shrinks only by a take, and a flush moves it to a new position with
// the window empty and ignores the take of that cycle.
struct Producer {
    const std::vector<uint8_t> *stream = nullptr;
    uint64_t position = 0;
    uint32_t held = 0;

    uint64_t data(std::mt19937 &rng) const {
        uint64_t word = 0;
        for (uint32_t i = 0; i < 8; i++) {
            uint64_t byte = i < held ? (*stream)[position + i] : (rng() & 0xFF);
            word |= byte << (8 * i);
        }
        return word;
    }

    void land(std::mt19937 &rng, double stall) {
        uint64_t left = stream->size() - position;
        uint32_t room = 8 - held;
        if (std::uniform_real_distribution<double>(0, 1)(rng) < stall) return;
        uint32_t most = (uint32_t)std::min<uint64_t>(room, left - held);
        if (most) held += std::uniform_int_distribution<uint32_t>(1, most)(rng);
    }
};

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Vwindow_stage> top{new Vwindow_stage(context.get())};
    std::mt19937 rng;
    uint64_t cycles = 0;

    explicit Bench(uint32_t seed) : rng(seed) {}

    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(rng) < p; }
    uint32_t pick(uint32_t low, uint32_t high) {
        return std::uniform_int_distribution<uint32_t>(low, high)(rng);
    }

    void tick() {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycles++;
    }

    // Stream one case through the stage and compare every byte taken, and
    // the consumer position, with the stream. A producer that stops shows
    // avail 0 from then on with bytes still in hand, as the fetcher does when
    // its ring is lost, and the consumer must then see no bytes.
    std::string run(size_t length, double stall, double flush_rate, uint64_t stop_at) {
        std::vector<uint8_t> stream(length);
        for (auto &b : stream) b = rng() & 0xFF;
        Producer producer;
        producer.stream = &stream;
        uint64_t consumer = 0;

        top->rst = 1;
        top->flush = 0;
        top->take = 0;
        top->up_avail = 0;
        top->up_data = 0;
        for (int i = 0; i < 3; i++) tick();
        top->rst = 0;

        uint64_t limit = length * 20 + 1000;
        for (uint64_t cycle = 0; consumer < length; cycle++) {
            if (cycle > limit) return "no progress at byte " + std::to_string(consumer);
            bool stopped = cycle >= stop_at;
            if (stopped && cycle > stop_at + 4) return "";
            top->up_data = producer.data(rng);
            top->up_avail = stopped ? 0 : producer.held;
            top->flush = 0;
            top->take = 0;
            top->eval();

            uint32_t avail = top->avail;
            if (stopped && avail != 0)
                return "avail " + std::to_string(avail) + " after the producer stopped";
            if (consumer != producer.position + top->pending)
                return "consumer position " + std::to_string(consumer) + " is not the producer's " +
                       std::to_string(producer.position) + " plus " + std::to_string(top->pending);
            if (avail > 8 || consumer + avail > length)
                return "avail " + std::to_string(avail) + " past the stream at " + std::to_string(consumer);
            for (uint32_t i = 0; i < avail; i++) {
                uint8_t got = (top->data >> (8 * i)) & 0xFF;
                if (got != stream[consumer + i])
                    return "byte " + std::to_string(consumer + i) + " is " + std::to_string(got) +
                           ", expected " + std::to_string(stream[consumer + i]);
            }

            // consumer: take up to four, or eight when all are here, or seek ahead
            uint32_t take = 0;
            bool flush = false;
            uint64_t target = 0;
            if (flush_rate > 0 && chance(flush_rate)) {
                flush = true;
                target = std::min<uint64_t>(length, consumer + pick(0, 300));
            }
            if (avail && !chance(stall)) take = (avail == 8 && chance(0.2)) ? 8 : pick(1, std::min(avail, 4u));
            top->take = take;
            top->flush = flush;
            top->eval();

            // a take in the cycle of a flush is ignored, as the fetcher does
            uint32_t up_take = top->up_take;
            if (!flush && up_take > producer.held)
                return "up_take " + std::to_string(up_take) + " above up_avail " + std::to_string(producer.held);
            tick();

            if (flush) {
                producer.position = target;
                producer.held = 0;
                consumer = target;
            } else {
                producer.position += up_take;
                producer.held -= up_take;
                consumer += take;
            }
            if (!stopped) producer.land(rng, stall);
        }
        return "";
    }
};

int main(int argc, char **argv) {
    uint32_t seed = argc > 1 ? (uint32_t)std::strtoul(argv[1], nullptr, 0) : 1;
    uint32_t cases = argc > 2 ? (uint32_t)std::strtoul(argv[2], nullptr, 0) : 200;
    Bench bench(seed);
    int passed = 0, failed = 0;
    for (uint32_t i = 0; i < cases; i++) {
        size_t length = bench.pick(1, 4000);
        double stall = (i % 3 == 0) ? 0.0 : (i % 3 == 1 ? 0.3 : 0.7);
        double flush_rate = (i % 4 == 3) ? 0.01 : 0.0;
        uint64_t stop_at = (i % 5 == 4) ? bench.pick(0, (uint32_t)length) : UINT64_MAX;
        std::string error = bench.run(length, stall, flush_rate, stop_at);
        if (error.empty()) {
            passed++;
        } else {
            failed++;
            printf("FAIL case %u (length %zu, stall %.1f, flush %.2f): %s\n", i, length, stall, flush_rate,
                   error.c_str());
        }
        if ((i + 1) % 50 == 0) printf("case %u of %u, %llu cycles\n", i + 1, cases,
                                      (unsigned long long)bench.cycles);
    }
    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
