// Constants of das_model.h against the localparams of rtl/das_pkg.sv
#include "das_model.h"
#include "check.h"

#include <cctype>
#include <fstream>
#include <map>
#include <regex>
#include <stdexcept>
#include <string>

namespace {

std::map<std::string, long> known;

// integer expressions with names, + - * / and parentheses
struct Parser {
    const std::string& text;
    size_t at = 0;

    void skip() { while (at < text.size() && std::isspace((unsigned char)text[at])) at++; }

    long primary()
    {
        skip();
        if (at < text.size() && text[at] == '(') {
            at++;
            const long v = sum();
            skip();
            if (at >= text.size() || text[at] != ')')
                throw std::runtime_error("missing )");
            at++;
            return v;
        }
        if (at < text.size() && text[at] == '-') {
            at++;
            return -primary();
        }
        size_t end = at;
        while (end < text.size() && (std::isalnum((unsigned char)text[end]) || text[end] == '_'))
            end++;
        const std::string word = text.substr(at, end - at);
        at = end;
        if (word.empty())
            throw std::runtime_error("expected a value");
        if (std::isdigit((unsigned char)word[0]))
            return std::stol(word);
        const auto it = known.find(word);
        if (it == known.end())
            throw std::runtime_error("unknown name " + word);
        return it->second;
    }

    long product()
    {
        long v = primary();
        for (;;) {
            skip();
            if (at < text.size() && text[at] == '*') { at++; v *= primary(); }
            else if (at < text.size() && text[at] == '/') { at++; v /= primary(); }
            else return v;
        }
    }

    long sum()
    {
        long v = product();
        for (;;) {
            skip();
            if (at < text.size() && text[at] == '+') { at++; v += product(); }
            else if (at < text.size() && text[at] == '-') { at++; v -= product(); }
            else return v;
        }
    }
};

}

int main(int argc, char** argv)
{
    check::parse(argc, argv);
    const char* path = "rtl/das_pkg.sv";
    for (int i = 1; i < argc; i++)
        if (argv[i][0] != '-')
            path = argv[i];

    std::map<std::string, long> model = {
        { "CYCLES_PER_FRAME", das::CYCLES_PER_FRAME }, { "CYCLES_PER_BLOCK", das::CYCLES_PER_BLOCK },
        { "N_BANDS", das::N_BANDS }, { "N_PORTS", das::N_PORTS }, { "N_CHANNELS", das::N_CHANNELS },
        { "N_SUBBANDS", das::N_SUBBANDS }, { "N_CONTEXTS", das::N_CONTEXTS }, { "N_SLOTS", das::N_SLOTS },
        { "K_MAX", das::K_MAX }, { "ADC_BITS", das::ADC_BITS }, { "DATA_BITS", das::DATA_BITS }, { "VALUE_BITS", das::VALUE_BITS },
        { "OUT_BITS", das::OUT_BITS }, { "T_C_MAX", das::T_C_MAX }, { "T_V", das::T_V },
        { "T_V_EARLIEST", das::T_V_EARLIEST }, { "L_LINK", das::L_LINK }, { "N_FILL", das::N_FILL },
    };
    if (check::inject)
        model["L_LINK"] = das::L_LINK + 1;

    std::ifstream file(path);
    if (!file) {
        std::printf("cannot open %s\n", path);
        return 1;
    }
    const std::regex declaration(R"(^\s*localparam\s+(?:int\s+(?:unsigned\s+)?)?([A-Za-z_][A-Za-z0-9_]*)\s*=\s*([^;]+);\s*(//.*)?$)");
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        if (line.find("localparam") == std::string::npos)
            continue;
        std::smatch match;
        if (!std::regex_match(line, match, declaration)) {
            CHECK(false, "%s:%d: unparsed localparam: %s", path, number, line.c_str());
            continue;
        }
        try {
            Parser parser{ match[2].str() };
            const long v = parser.sum();
            parser.skip();
            if (parser.at != parser.text.size())
                throw std::runtime_error("trailing text");
            known[match[1].str()] = v;
        }
        catch (const std::exception& e) {
            CHECK(false, "%s:%d: %s in: %s", path, number, e.what(), line.c_str());
        }
    }

    for (const auto& [name, value] : model) {
        const auto it = known.find(name);
        CHECK(it != known.end(), "%s not declared in %s", name.c_str(), path);
        if (it != known.end())
            CHECK(it->second == value, "%s is %ld in %s and %ld in the model", name.c_str(), it->second, path, value);
    }
    for (const auto& [name, value] : known)
        if (!model.count(name))
            std::printf("note: %s = %ld is not mirrored in the model\n", name.c_str(), value);
    std::printf("%zu localparams read, %zu compared\n", known.size(), model.size());
    return check::finish("constants");
}
