#include "table_file.hpp"

#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <set>

#include "error.hpp"

namespace ladysmith {

namespace {

bool blank(const std::string& line) {
  return line.find_first_not_of(" \t") == std::string::npos;
}

// The header as given, checked against the format
std::vector<std::string> read_header(const SectionFormat& format, const std::vector<std::string>& fields,
                                     const std::string& path, int number) {
  bool known = fields == format.columns ||
               std::find(format.earlier.begin(), format.earlier.end(), fields) != format.earlier.end();
  if (!known) {
    throw InputError("missing or wrong header of [" + format.name + "], expected '" + join(format.columns, " ") + "'",
                     file_line(path, number));
  }
  return fields;
}

// A row's fields in the format's column order, defaults filled in
std::vector<std::string> in_format_order(const SectionFormat& format, const std::vector<std::string>& header,
                                         std::vector<std::string>& fields) {
  if (header == format.columns) return std::move(fields);
  std::vector<std::string> ordered;
  for (const std::string& column : format.columns) {
    auto found = std::find(header.begin(), header.end(), column);
    ordered.push_back(found == header.end() ? format.defaults.at(column) : fields[found - header.begin()]);
  }
  return ordered;
}

}  // namespace

const Section* TableFile::find(const std::string& name) const {
  for (const Section& section : sections) {
    if (section.name == name) return &section;
  }
  return nullptr;
}

std::vector<std::string> split(const std::string& text, char separator) {
  std::vector<std::string> fields;
  size_t start = 0;
  while (true) {
    size_t end = text.find(separator, start);
    if (end == std::string::npos) {
      fields.push_back(text.substr(start));
      return fields;
    }
    fields.push_back(text.substr(start, end - start));
    start = end + 1;
  }
}

std::string join(const std::vector<std::string>& items, const std::string& separator) {
  std::string text;
  for (size_t i = 0; i < items.size(); ++i) {
    if (i) text += separator;
    text += items[i];
  }
  return text;
}

TableFile read_table_file(const std::string& path, const std::string& format,
                          const std::vector<SectionFormat>& formats) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw InputError("cannot open file", path);

  TableFile file;
  file.path = path;
  std::string line;
  int number = 0;
  const SectionFormat* current = nullptr;
  bool need_header = false;
  std::vector<std::string> header;
  std::set<std::string> seen;

  // format line
  if (!std::getline(in, line)) throw InputError("missing format line", file_line(path, 1));
  number = 1;
  if (!line.empty() && line.back() == '\r') line.pop_back();
  std::vector<std::string> head = split(line, '\t');
  if (head.size() != 2 || head[0] != format) {
    throw InputError("first line is not '" + format + "<TAB>1'", file_line(path, 1));
  }
  if (head[1] != "1") throw InputError("unknown version " + head[1], file_line(path, 1));

  while (std::getline(in, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    if (blank(line) || line[0] == '#') continue;

    if (line[0] == '[') {
      if (need_header) throw InputError("missing header of [" + current->name + "]", file_line(path, number));
      if (line.back() != ']' || line.size() < 3) throw InputError("malformed section line", file_line(path, number));
      std::string name = line.substr(1, line.size() - 2);
      current = nullptr;
      for (const SectionFormat& candidate : formats) {
        if (candidate.name == name) current = &candidate;
      }
      if (!current) throw InputError("unknown section [" + name + "]", file_line(path, number));
      if (!seen.insert(name).second) throw InputError("repeated section [" + name + "]", file_line(path, number));
      file.sections.push_back(Section{name, number, {}});
      need_header = true;
      continue;
    }

    if (!current) throw InputError("line outside any section", file_line(path, number));
    std::vector<std::string> fields = split(line, '\t');
    if (need_header) {
      header = read_header(*current, fields, path, number);
      need_header = false;
      continue;
    }
    if (fields.size() != header.size()) {
      throw InputError("wrong column count " + std::to_string(fields.size()) + ", expected " +
                           std::to_string(header.size()),
                       file_line(path, number));
    }
    for (size_t column = 0; column < fields.size(); ++column) {
      if (fields[column].empty()) {
        throw InputError("empty field '" + header[column] + "'", file_line(path, number));
      }
    }
    file.sections.back().rows.push_back(Row{number, in_format_order(*current, header, fields)});
  }
  if (need_header) throw InputError("missing header of [" + current->name + "]", file_line(path, number + 1));
  return file;
}

bool parse_number(const std::string& text, double& value) {
  if (text.empty() || std::isspace(static_cast<unsigned char>(text[0]))) return false;
  errno = 0;
  char* end = nullptr;
  value = std::strtod(text.c_str(), &end);
  if (errno != 0 || end != text.c_str() + text.size()) return false;
  return std::isfinite(value);
}

bool parse_integer(const std::string& text, long long& value) {
  if (text.empty() || std::isspace(static_cast<unsigned char>(text[0]))) return false;
  errno = 0;
  char* end = nullptr;
  value = std::strtoll(text.c_str(), &end, 10);
  return errno == 0 && end == text.c_str() + text.size();
}

bool valid_name(const std::string& name) {
  if (name.empty()) return false;
  for (char c : name) {
    if (c == '\t' || c == ',' || c == '\n' || c == '\r' || c == ' ') return false;
  }
  return true;
}

void RowReader::fail(const std::string& what) const {
  throw InputError(what, file_line(path_, row_.line));
}

double RowReader::number(size_t column) const {
  double value = 0.0;
  if (!parse_number(text(column), value)) fail("cannot parse number '" + text(column) + "'");
  return value;
}

long long RowReader::integer(size_t column) const {
  long long value = 0;
  if (!parse_integer(text(column), value)) fail("cannot parse integer '" + text(column) + "'");
  return value;
}

std::string RowReader::name(size_t column) const {
  const std::string& value = text(column);
  if (!valid_name(value)) fail("name contains a blank, tab or comma '" + value + "'");
  return value;
}

std::vector<std::string> RowReader::list(size_t column) const {
  std::vector<std::string> items = split(text(column), ',');
  for (const std::string& item : items) {
    if (!valid_name(item)) fail("empty list item or a name with a blank '" + text(column) + "'");
  }
  return items;
}

std::string format_number(double value) {
  if (std::fabs(value) < 5e-4) return "0";
  char buffer[64];
  std::snprintf(buffer, sizeof buffer, "%.3f", value);
  std::string text = buffer;
  while (!text.empty() && text.back() == '0') text.pop_back();
  if (!text.empty() && text.back() == '.') text.pop_back();
  return text;
}

TableWriter::TableWriter(std::ostream& out, const std::string& format) : out_(out) {
  out_ << format << "\t1\n";
}

void TableWriter::section(const SectionFormat& format) {
  out_ << "\n[" << format.name << "]\n" << join(format.columns, "\t") << "\n";
  columns_ = format.columns.size();
}

void TableWriter::row(const std::vector<std::string>& fields) {
  if (fields.size() != columns_) throw std::logic_error("row width does not match its section");
  out_ << join(fields, "\t") << "\n";
}

}  // namespace ladysmith
