// Band plan rules, message channel and link frame packing
#include "das_model.h"

namespace das {

uint16_t crc16(const uint16_t* words, int count)
{
    uint16_t crc = 0xFFFF;
    for (int w = 0; w < count; w++) {
        crc ^= words[w];
        for (int b = 0; b < 16; b++)
            crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
    }
    return crc;
}

uint16_t crc16_bytes(const uint8_t* bytes, size_t count)
{
    uint16_t crc = 0xFFFF;
    for (size_t i = 0; i < count; i++) {
        crc ^= uint16_t(bytes[i]) << 8;
        for (int b = 0; b < 8; b++)
            crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
    }
    return crc;
}

std::string check_plan(const Plan& plan)
{
    if (plan.version < 0 || plan.version > 3)
        return "version " + std::to_string(plan.version) + " does not fit 2 bits";

    // sub-bands of each band
    for (int band = 0; band < N_BANDS; band++) {
        int owner[N_CHANNELS];
        for (int& o : owner)
            o = -1;
        for (int s = 0; s < N_SUBBANDS; s++) {
            const int context = N_SUBBANDS * band + s;
            const SubbandCfg& sb = plan.subband[context];
            if (!sb.enable)
                continue;
            const std::string name = "context " + std::to_string(context);
            if (sb.width < 1 || sb.width > K_MAX)
                return name + ": width " + std::to_string(sb.width) + " outside 1 to 16";
            if (sb.first < 0 || sb.first + sb.width > N_CHANNELS)
                return name + ": channels " + std::to_string(sb.first) + " to "
                    + std::to_string(sb.first + sb.width - 1) + " outside 0 to 31";
            for (int c = sb.first; c < sb.first + sb.width; c++) {
                if (owner[c] >= 0)
                    return name + ": channel " + std::to_string(c) + " already in context "
                        + std::to_string(owner[c]);
                owner[c] = context;
            }
        }
    }

    // containers of each port
    for (int port = 0; port < N_PORTS; port++) {
        for (int s = 0; s < N_SLOTS; s++) {
            const SlotCfg& slot = plan.slot[port][s];
            if (!slot.valid)
                continue;
            if (slot.context < 0 || slot.context >= N_CONTEXTS)
                return "port " + std::to_string(port) + " slot " + std::to_string(s) + ": context "
                    + std::to_string(slot.context) + " out of range";
            if (!plan.subband[slot.context].enable)
                return "port " + std::to_string(port) + " slot " + std::to_string(s)
                    + ": context " + std::to_string(slot.context) + " is not enabled";
        }
        for (int context = 0; context < N_CONTEXTS; context++) {
            int first = -1, last = -1, count = 0;
            for (int s = 0; s < N_SLOTS; s++) {
                const SlotCfg& slot = plan.slot[port][s];
                if (!slot.valid || slot.context != context)
                    continue;
                if (first < 0)
                    first = s;
                last = s;
                count++;
            }
            if (count == 0)
                continue;
            const std::string name = "port " + std::to_string(port) + " context " + std::to_string(context);
            if (last - first + 1 != count)
                return name + ": slots " + std::to_string(first) + " to " + std::to_string(last)
                    + " are not one run";
            if (count != plan.subband[context].width)
                return name + ": " + std::to_string(count) + " slots for width "
                    + std::to_string(plan.subband[context].width);
        }
    }
    return "";
}

bool channel_role(const Plan& plan, int band, int channel, EdgeKind& kind)
{
    for (int s = 0; s < N_SUBBANDS; s++) {
        const SubbandCfg& sb = plan.subband[N_SUBBANDS * band + s];
        if (!sb.enable || channel < sb.first || channel >= sb.first + sb.width)
            continue;
        if (sb.width == 1)
            kind = EdgeKind::one;
        else if (channel == sb.first)
            kind = EdgeKind::lower;
        else if (channel == sb.first + sb.width - 1)
            kind = EdgeKind::upper;
        else
            kind = EdgeKind::interior;
        return true;
    }
    return false;
}

int container_start(const Plan& plan, int port, int context)
{
    for (int s = 0; s < N_SLOTS; s++)
        if (plan.slot[port][s].valid && plan.slot[port][s].context == context)
            return s;
    return -1;
}

uint16_t control_word0(int version, uint32_t frame)
{
    return uint16_t((FRAME_SYNC << 10) | ((version & 3) << 8) | (frame & 0xFF));
}

// An unused slot is sent as valid 0 with context 0, and its new-container bit is
// cleared, so the message depends only on what the remote unit can use.
Message map_message(const Plan& plan, int port, int type, int superframes_left, uint32_t switch_frame)
{
    Message msg{};
    msg[0] = uint16_t((MESSAGE_START << 12) | ((type & 3) << 10) | ((plan.version & 3) << 8)
                      | (superframes_left & 0xFF));
    msg[1] = uint16_t(switch_frame & 0xFFFF);

    // slot entries, 5 bits each from bit 15 of word 2
    for (int s = 0; s < N_SLOTS; s++) {
        const SlotCfg& slot = plan.slot[port][s];
        const unsigned entry = slot.valid ? (0x10u | (unsigned(slot.context) & 0xF)) : 0u;
        for (int b = 0; b < 5; b++) {
            const int bit = 5 * s + b;
            if (entry & (0x10u >> b))
                msg[2 + bit / 16] |= uint16_t(0x8000u >> (bit % 16));
        }
        if (slot.valid && slot.fresh)
            msg[7] |= uint16_t(1u << s);
    }

    msg[15] = crc16(msg.data(), 15);
    return msg;
}

void pack_slots(const iq15 slots[16], LinkFrame& frame)
{
    uint64_t buffer = 0;
    int bits = 0, word = 2;
    for (int s = 0; s < N_SLOTS; s++) {
        const uint64_t value = ((uint64_t(slots[s].i) & 0x7FFF) << 15) | (uint64_t(slots[s].q) & 0x7FFF);
        buffer = (buffer << 30) | value;
        bits += 30;
        while (bits >= 16) {
            bits -= 16;
            frame[word++] = uint16_t(buffer >> bits);
        }
    }
}

void unpack_slots(const LinkFrame& frame, iq15 slots[16])
{
    for (int s = 0; s < N_SLOTS; s++) {
        uint32_t value = 0;
        for (int b = 0; b < 30; b++) {
            const int bit = 30 * s + b;
            value = (value << 1) | ((frame[2 + bit / 16] >> (15 - bit % 16)) & 1);
        }
        // sign-extend the 15-bit parts
        const int32_t i = int32_t((value >> 15) & 0x7FFF), q = int32_t(value & 0x7FFF);
        slots[s].i = int16_t(i >= 0x4000 ? i - 0x8000 : i);
        slots[s].q = int16_t(q >= 0x4000 ? q - 0x8000 : q);
    }
}

}
