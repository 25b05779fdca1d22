// ============================================================================
// drain_meter.hpp : segment read-back pacing on the bridge and SDRAM
// ============================================================================
#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <string>

#include "../models/sdram_model.hpp"

// Descriptor area of the SDRAM layout (Design Specification, layout)
constexpr uint32_t kDescriptorRows = 32512;

class DrainMeter {
public:
    bool on = false;

    // ------------------------------------------------------------------------
    // Figures of one stretch of the run
    // ------------------------------------------------------------------------
    struct Figures {
        uint64_t from_ps          = 0;
        uint64_t edges            = 0;
        uint64_t packets          = 0;      // segment packets of 1,034 words
        uint64_t packet_edges     = 0;      // header to last word
        uint64_t packet_stalls    = 0;      // TXE_N high inside a packet
        uint64_t gaps             = 0;      // between packets of one read
        uint64_t gap_edges        = 0;
        uint64_t gap_stalls       = 0;
        uint64_t gap_other        = 0;      // words of other packets in those gaps
        uint64_t gap_longest      = 0;
        uint64_t reads            = 0;
        uint64_t statuses         = 0;
        uint64_t firsts           = 0;      // reads whose first answer was a segment
        uint64_t first_edges      = 0;      // request taken to its header
        uint64_t first_longest    = 0;
        uint64_t turns            = 0;      // last packet of a read to the first of the next
        uint64_t turn_edges       = 0;
        uint64_t descriptor_reads = 0;
        uint64_t segment_reads    = 0;
        uint64_t to_descriptor_ps = 0;      // request taken to the first descriptor READ
        uint64_t to_segment_ps    = 0;      // request taken to the first segment READ
        uint64_t sdram_firsts     = 0;
        uint64_t other_words      = 0;
    };

    // ------------------------------------------------------------------------
    // Hooks
    // ------------------------------------------------------------------------
    void request(uint64_t last_word)
    {
        read_++;
        request_word_   = last_word;
        request_edge_   = 0;
        request_ps_     = 0;
        answered_       = false;
        descriptor_ps_  = 0;
        now_.reads++;
    }

    // Every rising usb_clk edge, before the chip takes its words
    void edge(bool txe_n)
    {
        edge_++;
        now_.edges++;
        stalls_ += txe_n;
    }

    // Downstream words taken so far, after the edge
    void taken(uint64_t words_down, uint64_t now_ps)
    {
        if (request_word_ && words_down >= request_word_) {
            request_edge_ = edge_;
            request_ps_   = now_ps;
            request_word_ = 0;
        }
    }

    // Every upstream word, at the edge that took it
    void word(uint16_t value)
    {
        if (state_ == 0) {
            type_         = value >> 12;
            header_edge_  = edge_;
            header_stall_ = stalls_;
            state_ = 1;
            return;
        }
        if (state_ == 1) {
            length_    = value;
            remaining_ = value;
            state_     = remaining_ ? 2 : 0;
            if (!remaining_)
                finish();
            return;
        }
        if (--remaining_ == 0) {
            state_ = 0;
            finish();
        }
    }

    // A bridge reset loses the packet being sent
    void bridge_reset() { state_ = 0; }

    // Every SDRAM command at the part
    void command(uint64_t t, const sdram::Pins& pins)
    {
        if (pins.cs_n || !pins.cke)
            return;
        if (!pins.ras_n && pins.cas_n && pins.we_n)
            row_[pins.ba & 3] = pins.a & 0x1FFF;
        if (!(pins.ras_n && !pins.cas_n && pins.we_n))
            return;
        const uint32_t line = uint32_t(row_[pins.ba & 3]) << 2 | (pins.ba & 3u);
        if (line >= kDescriptorRows) {
            now_.descriptor_reads++;
            if (request_ps_ && !descriptor_ps_ && t > request_ps_)
                descriptor_ps_ = t;
        } else {
            now_.segment_reads++;
            if (request_ps_ && descriptor_ps_ && t > request_ps_) {
                now_.to_descriptor_ps += descriptor_ps_ - request_ps_;
                now_.to_segment_ps    += t - request_ps_;
                now_.sdram_firsts++;
                request_ps_ = 0;
            }
        }
    }

    // ------------------------------------------------------------------------
    // Report of the stretch since the last one
    // ------------------------------------------------------------------------
    void report(const std::string& label, uint64_t now_ps, int waiting)
    {
        const Figures& f = now_;
        auto mean = [](uint64_t sum, uint64_t count) { return count ? double(sum) / double(count) : 0.0; };
        std::printf("NOTE drain %s: %.1f us from %.1f us, %d segments waiting at its end\n", label.c_str(),
                    (now_ps - f.from_ps) / 1e6, f.from_ps / 1e6, waiting);
        std::printf("NOTE drain %s: %llu segment packets, %.1f edges each (%.1f of them TXE_N high), "
                    "%llu segment words in %llu edges (%.1f %%)\n",
                    label.c_str(), (unsigned long long)f.packets, mean(f.packet_edges, f.packets),
                    mean(f.packet_stalls, f.packets), (unsigned long long)(f.packets * 1034),
                    (unsigned long long)f.edges, f.edges ? 100.0 * double(f.packets * 1034) / double(f.edges) : 0.0);
        std::printf("NOTE drain %s: %llu gaps inside a read, %.2f edges each (%.2f TXE_N high, %.2f words of "
                    "other packets), longest %llu\n",
                    label.c_str(), (unsigned long long)f.gaps, mean(f.gap_edges, f.gaps), mean(f.gap_stalls, f.gaps),
                    mean(f.gap_other, f.gaps), (unsigned long long)f.gap_longest);
        std::printf("NOTE drain %s: %llu reads (%llu status), request to first packet %.1f edges (longest %llu), "
                    "last packet to next read's first %.1f edges\n",
                    label.c_str(), (unsigned long long)f.reads, (unsigned long long)f.statuses,
                    mean(f.first_edges, f.firsts), (unsigned long long)f.first_longest,
                    mean(f.turn_edges, f.turns));
        std::printf("NOTE drain %s: %llu descriptor READs for %llu segment READs (%llu dropped and repeated), "
                    "request to descriptor READ %.0f ns, to segment READ %.0f ns\n",
                    label.c_str(), (unsigned long long)f.descriptor_reads, (unsigned long long)f.segment_reads,
                    (unsigned long long)(f.descriptor_reads > f.segment_reads ? f.descriptor_reads - f.segment_reads
                                                                              : 0),
                    mean(f.to_descriptor_ps, f.sdram_firsts) / 1e3, mean(f.to_segment_ps, f.sdram_firsts) / 1e3);
        std::fflush(stdout);
        now_ = Figures();
        now_.from_ps = now_ps;
    }

private:
    void finish()
    {
        const bool segment = type_ == 4 && length_ == 1032;
        if (type_ == 4 && length_ == 1)
            now_.statuses++;
        if (!segment) {
            other_ += length_ + 2;
            return;
        }
        now_.packets++;
        now_.packet_edges  += edge_ - header_edge_ + 1;
        now_.packet_stalls += stalls_ - header_stall_;
        if (last_end_ && last_read_ == read_) {
            const uint64_t gap = header_edge_ - last_end_ - 1;
            now_.gaps++;
            now_.gap_edges  += gap;
            now_.gap_stalls += header_stall_ - end_stall_;
            now_.gap_other  += other_;
            now_.gap_longest = std::max(now_.gap_longest, gap);
        } else if (last_end_) {
            now_.turns++;
            now_.turn_edges += header_edge_ - last_end_ - 1;
        }
        if (!answered_ && request_edge_ && header_edge_ > request_edge_) {
            const uint64_t wait = header_edge_ - request_edge_;
            now_.firsts++;
            now_.first_edges  += wait;
            now_.first_longest = std::max(now_.first_longest, wait);
        }
        answered_  = true;
        last_end_  = edge_;
        last_read_ = read_;
        end_stall_ = stalls_;
        other_     = 0;
    }

    Figures  now_;
    uint64_t edge_          = 0;
    uint64_t stalls_        = 0;
    int      state_         = 0;
    int      type_          = 0;
    unsigned length_        = 0;
    unsigned remaining_     = 0;
    uint64_t header_edge_   = 0;
    uint64_t header_stall_  = 0;
    uint64_t end_stall_     = 0;
    uint64_t last_end_      = 0;
    uint64_t other_         = 0;
    uint64_t read_          = 0;
    uint64_t last_read_     = 0;
    uint64_t request_word_  = 0;
    uint64_t request_edge_  = 0;
    uint64_t request_ps_    = 0;
    uint64_t descriptor_ps_ = 0;
    bool     answered_      = false;
    uint16_t row_[4]        = {};
};
