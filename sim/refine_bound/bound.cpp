#include "Vrefine_bound_harness.h"
#include "verilated.h"
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <string>

static Vrefine_bound_harness* dut;
static uint64_t cycle = 0;
static std::deque<uint64_t> open_symbols;
static int largest = 0;
static long symbols = 0;
static long errors = 0;
static std::string stream;
static std::string largest_stream;

// tones near all cancellers, near two and near none
static const int TONES[3] = {402, 407, 1000};
static const int LIMIT = 16;

static void error(const std::string& message) {
  if (errors < 20) printf("FAIL %s (stream %s)\n", message.c_str(), stream.c_str());
  errors++;
}

// one core cycle; the inputs are set before the edge, the outputs read after it
static bool edge(bool valid, uint64_t word) {
  dut->dec_valid = valid;
  dut->dec_data = word;
  dut->clk = 0;
  dut->eval();
  bool taken = valid && dut->dec_ready;
  bool done = dut->refine_done;
  uint64_t now = cycle;
  dut->clk = 1;
  dut->eval();
  cycle++;
  if (taken && (word >> 55)) open_symbols.push_back(now);
  if (done) {
    if (open_symbols.empty()) {
      error("refine_done without an open symbol");
    } else {
      // transfer edge to the edge before the one at which refine_done is sampled
      int count = (int)(now - 1 - open_symbols.front());
      open_symbols.pop_front();
      symbols++;
      if (count != (int)dut->refine_cycles)
        error("REFINE_CYCLES " + std::to_string(dut->refine_cycles) + ", the symbol took " + std::to_string(count));
      if (count > LIMIT) error("symbol took " + std::to_string(count) + " cycles");
      if (count > largest) {
        largest = count;
        largest_stream = stream;
      }
    }
  }
  return taken;
}

static void idle(int cycles) {
  for (int i = 0; i < cycles; i++) edge(false, 0);
}

// presents one decision after 'gap' idle cycles and holds it until it is taken
static void send(int tone, bool last, int gap) {
  idle(gap);
  uint64_t word = ((uint64_t)last << 55) | ((uint64_t)TONES[tone] << 44) | (1024ull << 28);
  for (int wait = 0; !edge(true, word); wait++) {
    if (wait > 1000) {
      error("decision not taken in 1000 cycles");
      return;
    }
  }
}

static void drain() {
  idle(60);
  if (!open_symbols.empty()) {
    error("symbol never closed");
    open_symbols.clear();
  }
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 4) {
    printf("usage: bound DEPTH RANDOM_DECISIONS SEED\n");
    return 2;
  }
  int depth = atoi(argv[1]);
  long random_decisions = atol(argv[2]);
  srand(atoi(argv[3]));
  dut = new Vrefine_bound_harness;
  dut->rst_n = 0;
  idle(4);
  dut->rst_n = 1;
  idle(4);

  // every stream of 1 to depth decisions, each on one of the three tones, with or without last, after 0 to 2
  // idle cycles; the final decision of a stream has last set
  long streams = 0;
  for (int length = 1; length <= depth; length++) {
    long total = 1;
    for (int i = 0; i < length; i++) total *= 18;
    for (long index = 0; index < total; index++) {
      long code = index;
      stream.clear();
      for (int i = 0; i < length; i++) {
        int symbol = code % 18;
        code /= 18;
        int tone = symbol % 3;
        bool last = (symbol / 3) % 2 || i == length - 1;
        int gap = symbol / 6;
        stream += std::to_string(gap) + "/" + std::to_string(TONES[tone]) + (last ? "L " : " ");
        send(tone, last, gap);
      }
      drain();
      streams++;
    }
  }
  printf("exhaustive: %ld streams of 1 to %d decisions, %ld symbols, largest REFINE_CYCLES %d (%s)\n", streams,
         depth, symbols, largest, largest_stream.c_str());

  // random streams, mostly near all cancellers and back to back
  int before = largest;
  long symbols_before = symbols;
  largest = 0;
  stream = "random";
  for (long i = 0; i < random_decisions; i++) {
    int tone = rand() % 4 == 0 ? 1 + rand() % 2 : 0;
    bool last = rand() % (1 + rand() % 4) == 0;
    int gap = rand() % 3 == 0 ? rand() % 3 : 0;
    send(tone, last, gap);
  }
  drain();
  printf("random: %ld decisions, %ld symbols, largest REFINE_CYCLES %d\n", random_decisions, symbols - symbols_before,
         largest);
  if (before > largest) largest = before;

  // decisions near two cancellers or none are taken at one a cycle
  uint64_t start = cycle;
  stream = "one pass";
  for (int i = 0; i < 1000; i++) send(1 + i % 2, false, 0);
  send(1, true, 0);
  long taken_in = (long)(cycle - start);
  drain();
  printf("one-pass stream: 1001 decisions taken in %ld cycles\n", taken_in);
  if (taken_in != 1001) error("one-pass stream took " + std::to_string(taken_in) + " cycles for 1001 decisions");

  printf("REFINE_CYCLES_MAX %d, largest count seen %d, limit %d\n", (int)dut->refine_cycles_max, largest, LIMIT);
  if ((int)dut->refine_cycles_max != largest) error("REFINE_CYCLES_MAX differs from the largest count");
  if (symbols == 0) error("no symbol closed");
  printf(errors == 0 ? "BOUND PASS\n" : "BOUND FAIL (%ld errors)\n", errors);
  delete dut;
  return errors == 0 ? 0 : 1;
}
