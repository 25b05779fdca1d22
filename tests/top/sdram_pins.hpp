// ============================================================================
// sdram_pins.hpp : SDRAM part on the board, with pin and read delays
// ============================================================================
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>

#include "../models/sdram_model.hpp"
#include "tomar/stimulus.hpp"

// ============================================================================
// I/O timing, ps
// ============================================================================
// The delays are those of the SDRAM budget in the Design Specification
// (External Timing Budgets, SDRAM): FPGA outputs reach the part 3.0 to 4.5 ns
// after they leave the I/O register, the CLK pin with the same delay, and
// read data are captured with 0.5 ns setup and hold. The read delay of the
// part (tAC plus one flight) is the model's own.
constexpr uint64_t kSdramPinEarliest  = 3000;
constexpr uint64_t kSdramPinLatest    = 4500;
constexpr uint64_t kSdramCaptureSetup = 500;
constexpr uint64_t kSdramCaptureHold  = 500;

// ============================================================================
// Part and board
// ============================================================================
class SdramBoard {
public:
    struct Outputs {
        sdram::Pins pins;
        bool        clock      = false;
        uint32_t    enables    = 0;
    };

    explicit SdramBoard(uint64_t seed) : random_(seed), model_(make_config())
    {
        model_.on_violation = [this](const sdram::Violation& v) {
            violations++;
            if (violations <= 5)
                std::printf("FAIL SDRAM model at %.3f us, rule %s: %s\n", double(v.time) / 1e6, v.rule.c_str(),
                            v.text.c_str());
            std::fflush(stdout);
        };
    }

    uint64_t violations    = 0;
    uint64_t contention    = 0;     // FPGA drives DQ while the part does
    uint64_t split_enables = 0;     // DQ enables neither all set nor all clear
    uint64_t captures      = 0;     // read words put on the pins
    std::function<void(uint64_t, const sdram::Pins&)> on_command;

    sdram::Model&       model() { return model_; }
    const sdram::Model& model() const { return model_; }

    // Earliest time at which the board needs the bench again
    uint64_t next_time() const
    {
        uint64_t next = UINT64_MAX;
        if (!edges_.empty())
            next = edges_.front();
        if (!changes_.empty() && changes_.front().time < next)
            next = changes_.front().time;
        return next;
    }

    // FPGA pins as they stand after an evaluation at now
    void watch(uint64_t now, const Outputs& out)
    {
        if (out.enables != 0 && out.enables != 0xFFFFFFFFu)
            split_enables++;
        if (out.enables != 0 && model_.driving(now, now + 1))
            contention++;
        if (history_.empty() || !same(out.pins, history_.back().pins)) {
            history_.push_back({now, out.pins});
            model_.input_change(now + kSdramPinEarliest, now + kSdramPinLatest);
        }
        if (out.clock && !clock_)
            edges_.push_back(now + kSdramPinLatest);
        clock_ = out.clock;
    }

    // CLK edges at the part and DQ changes due at now; true when DQ changed
    bool run(uint64_t now, uint32_t& dq)
    {
        bool changed = false;
        while (!edges_.empty() && edges_.front() <= now) {
            edge(edges_.front());
            edges_.pop_front();
        }
        while (!changes_.empty() && changes_.front().time <= now) {
            dq      = changes_.front().value;
            changed = true;
            changes_.pop_front();
        }
        return changed;
    }

    // sdram_rst asserted: the part keeps power and is initialized again
    void controller_reset(uint64_t now)
    {
        model_.controller_reset(now, kSdramPinLatest + 2000);
        changes_.clear();
        changes_.push_back({now + 1, garbage()});
    }

private:
    struct Stamped {
        uint64_t    time;
        sdram::Pins pins;
    };
    struct Change {
        uint64_t time;
        uint32_t value;
    };

    static sdram::Config make_config()
    {
        sdram::Config config;
        config.clock_spread = kSdramPinLatest - kSdramPinEarliest;
        config.name         = "sdram";
        return config;
    }

    static bool same(const sdram::Pins& a, const sdram::Pins& b)
    {
        return a.cke == b.cke && a.cs_n == b.cs_n && a.ras_n == b.ras_n && a.cas_n == b.cas_n && a.we_n == b.we_n &&
               a.dqm == b.dqm && a.ba == b.ba && a.a == b.a && a.dq_oe == b.dq_oe && (!a.dq_oe || a.dq == b.dq);
    }

    uint32_t garbage() { return uint32_t(random_.next()); }

    // One rising CLK edge at the part, at the latest arrival
    void edge(uint64_t t)
    {
        while (history_.size() > 1 && history_[1].time + kSdramPinLatest <= t)
            history_.pop_front();
        const sdram::Pins pins = history_.empty() ? sdram::Pins() : history_.front().pins;
        const uint64_t period  = last_edge_ > 0 ? t - last_edge_ : 10000;
        last_edge_ = t;
        model_.clock(t, pins);
        if (on_command)
            on_command(t, pins);

        // A read word launched at this edge is valid at the FPGA pins from
        // the read delay to the earliest next edge plus the hold. The pins
        // carry it inside that window less the capture setup and hold, and
        // random bits outside, so a capture edge out of the window is seen.
        const sdram::Config& c = model_.config();
        const uint64_t from = t + c.read_delay;
        const uint64_t to   = t + period - c.clock_spread + c.read_hold;
        const sdram::Bus bus = model_.dq(from, to);
        if (bus.valid == 0)
            return;
        uint32_t mask = 0;
        for (int b = 0; b < 4; b++)
            if (bus.valid >> b & 1)
                mask |= 0xFFu << 8 * b;
        changes_.push_back({from + kSdramCaptureSetup, (bus.data & mask) | (garbage() & ~mask)});
        changes_.push_back({to - kSdramCaptureHold, garbage()});
        captures++;
    }

    tomar::Random       random_;
    sdram::Model        model_;
    std::deque<Stamped> history_;
    std::deque<uint64_t> edges_;
    std::deque<Change>  changes_;
    bool                clock_     = false;
    uint64_t            last_edge_ = 0;
};
