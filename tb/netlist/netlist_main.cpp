// ----------------------------------------------------------------------------
// netlist_main.cpp  Testbench driver for netlist runs
// ----------------------------------------------------------------------------

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_vpi.h"
#include "Vvrf_tb.h"
#include "Vvrf_tb___024root.h"
#if VM_TRACE_SAIF
#include "verilated_saif_c.h"
#endif

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    const std::string prefix = "+" + name + "=";
    if (match.rfind(prefix, 0) != 0) return "";
    return match.substr(prefix.size());
}

// One BIST run as the bench sees it over AXI after the end of the test
struct BistRun {
    long start_cycle = 0;
    long cycles = 0;
    bool ended = false;
    bool have_low = false;
    bool have_high = false;
    bool have_fail = false;
    uint32_t signature_low = 0;
    uint32_t signature_high = 0;
    uint32_t fail_map = 0;
    int pass_pin = -1;
};

// Register addresses of the AXI slave
static const uint32_t address_signature = 0x10;
static const uint32_t address_sig_high = 0x14;
static const uint32_t address_fail = 0x18;

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // Empty name, so the SAIF hierarchy starts at vrf_tb
    auto top = std::make_unique<Vvrf_tb>(context.get(), "");
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());

    // Activity window
    const std::string saif_file = plusarg(context.get(), "saif");
    const std::string from_text = plusarg(context.get(), "saif_from_ns");
    const std::string to_text = plusarg(context.get(), "saif_to_ns");
    const double from_ns = from_text.empty() ? -1.0 : std::atof(from_text.c_str());
    const double to_ns = to_text.empty() ? -1.0 : std::atof(to_text.c_str());
    if (!saif_file.empty() && (from_ns < 0.0 || to_ns <= from_ns)) {
        std::printf("NETSIM FAIL +saif needs +saif_from_ns and +saif_to_ns\n");
        return 1;
    }
#if VM_TRACE_SAIF
    std::unique_ptr<VerilatedSaifC> saif;
#else
    if (!saif_file.empty()) {
        std::printf("NETSIM FAIL +saif given to a model built without --trace-saif\n");
        return 1;
    }
#endif

    // The bench prints its window to 0.1 ns, so each end is snapped to the
    // clk rise within 0.1 ns of it. The SAIF writer counts durations from
    // time 0, so it is given times relative to the first edge of the window.
    const double snap_ns = 0.1;
    uint64_t window_start = 0;
    uint64_t window_end = 0;
    long window_edges = 0;
    bool window_open = false;
    bool window_done = false;

    // bist_pass is counted once it has been low for 16 clk cycles, so that
    // the power-up state before reset is not taken for a pass
    bool clk_last = false;
    bool pass_last = true;
    int pass_low_edges = 0;
    long pass_rises = 0;

    // The test phases are timed at the BIST enable port of u_bank0, which
    // keeps its name in the bank netlist. The bench's AXI reads give the
    // signature and fail map, sampled as they stood before each aclk rise.
    // Without the port the run goes on untimed, so that the SAIF runs do not
    // depend on it, and bist_log.py refuses the log.
    vpiHandle bist_enable = vpi_handle_by_name(const_cast<PLI_BYTE8*>("vrf_tb.dut.u_bank0.bc_bist_en"), nullptr);
    if (!bist_enable) std::printf("NETSIM bist_enable missing\n");
    std::vector<BistRun> bist_runs;
    long clk_cycles = 0;
    bool enable_last = false;
    bool aclk_last = false;
    bool read_address_open = false;
    uint32_t read_address = 0;
    bool arvalid_before = false, arready_before = false, rvalid_before = false, rready_before = false;
    uint32_t araddr_before = 0, rdata_before = 0;

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        const double now_ns = now / ticks_per_ns;

        const bool clk_now = top->rootp->vrf_tb__DOT__clk;
        const bool clk_rise = clk_now && !clk_last;
        clk_last = clk_now;

        const bool pass_now = top->rootp->vrf_tb__DOT__bist_pass;
        if (pass_now && !pass_last && pass_low_edges >= 16) pass_rises++;
        if (clk_rise) pass_low_edges = pass_now ? (pass_low_edges >= 16 ? 16 : 0) : pass_low_edges + 1;
        pass_last = pass_now;

        // BIST test phases, counted in clk cycles after each rise
        if (clk_rise && bist_enable) {
            clk_cycles++;
            s_vpi_value value;
            value.format = vpiIntVal;
            vpi_get_value(bist_enable, &value);
            const bool enable_now = value.value.integer & 1;
            if (enable_now && !enable_last) {
                bist_runs.emplace_back();
                bist_runs.back().start_cycle = clk_cycles;
            }
            if (enable_now) bist_runs.back().cycles++;
            if (!enable_now && enable_last) bist_runs.back().ended = true;
            enable_last = enable_now;
        }

        // AXI reads of the result registers
        const bool aclk_now = top->rootp->vrf_tb__DOT__aclk;
        if (aclk_now && !aclk_last) {
            if (rvalid_before && rready_before && read_address_open) {
                read_address_open = false;
                if (!bist_runs.empty() && bist_runs.back().ended) {
                    BistRun& run = bist_runs.back();
                    if (read_address == address_signature && !run.have_low) {
                        run.signature_low = rdata_before;
                        run.have_low = true;
                        run.pass_pin = pass_now;
                    } else if (read_address == address_sig_high && !run.have_high) {
                        run.signature_high = rdata_before;
                        run.have_high = true;
                    } else if (read_address == address_fail && !run.have_fail) {
                        run.fail_map = rdata_before;
                        run.have_fail = true;
                    }
                }
            }
            if (arvalid_before && arready_before) {
                read_address_open = true;
                read_address = araddr_before;
            }
        }
        aclk_last = aclk_now;
        arvalid_before = top->rootp->vrf_tb__DOT__axi_arvalid;
        arready_before = top->rootp->vrf_tb__DOT__axi_arready;
        araddr_before = top->rootp->vrf_tb__DOT__axi_araddr;
        rvalid_before = top->rootp->vrf_tb__DOT__axi_rvalid;
        rready_before = top->rootp->vrf_tb__DOT__axi_rready;
        rdata_before = top->rootp->vrf_tb__DOT__axi_rdata;

        if (!saif_file.empty() && clk_rise) {
            if (!window_open && !window_done && std::fabs(now_ns - from_ns) <= snap_ns) {
#if VM_TRACE_SAIF
                // The writer counts a toggle for every bit that is 1 when it
                // opens. A file of zero duration holds exactly those, so that
                // they can be taken off the window's counts.
                saif = std::make_unique<VerilatedSaifC>();
                top->trace(saif.get(), 99);
                saif->open((saif_file + ".start").c_str());
                saif->dump(0);
                saif->close();
                saif = std::make_unique<VerilatedSaifC>();
                top->trace(saif.get(), 99);
                saif->open(saif_file.c_str());
#endif
                window_open = true;
                window_start = now;
            } else if (window_open) {
                window_edges++;
            }
        }
        if (window_open) {
#if VM_TRACE_SAIF
            saif->dump(now - window_start);
#endif
            if (clk_rise && std::fabs(now_ns - to_ns) <= snap_ns) {
#if VM_TRACE_SAIF
                saif->close();
                saif.reset();
#endif
                window_open = false;
                window_done = true;
                window_end = now;
            }
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    std::printf("NETSIM bist_pass_rises %ld\n", pass_rises);
    for (size_t index = 0; index < bist_runs.size(); index++) {
        const BistRun& run = bist_runs[index];
        std::printf("NETSIM bist %zu start_cycle %ld cycles %ld ended %d", index + 1, run.start_cycle, run.cycles,
                    run.ended ? 1 : 0);
        if (run.have_low && run.have_high) {
            std::printf(" signature %08x%08x", run.signature_high, run.signature_low);
        } else {
            std::printf(" signature none");
        }
        if (run.have_fail) {
            std::printf(" fail_map %04x", run.fail_map);
        } else {
            std::printf(" fail_map none");
        }
        std::printf(" bist_pass %d\n", run.pass_pin);
    }
    if (!saif_file.empty()) {
        if (!window_done) {
            std::printf("NETSIM FAIL no clk rise closed the window %.1f .. %.1f ns\n", from_ns, to_ns);
            return 1;
        }
        std::printf("NETSIM saif %s from %.3f to %.3f ns, %ld clk edges\n", saif_file.c_str(),
                    window_start / ticks_per_ns, window_end / ticks_per_ns, window_edges);
    }
    if (!context->gotFinish()) {
        std::printf("NETSIM FAIL simulation ran out of events before $finish\n");
        return 1;
    }
    return 0;
}
