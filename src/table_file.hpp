#pragma once

#include <map>
#include <ostream>
#include <string>
#include <utility>
#include <vector>

namespace ladysmith {

struct Row {
  int line = 0;
  std::vector<std::string> fields;
};

struct Section {
  std::string name;
  int line = 0;
  std::vector<Row> rows;
};

// A section needs its exact header, or one of the earlier headers it lists. Columns that an earlier header lacks
// take their defaults in every row.
struct SectionFormat {
  SectionFormat(std::string name, std::vector<std::string> columns, std::vector<std::vector<std::string>> earlier = {},
                std::map<std::string, std::string> defaults = {})
      : name(std::move(name)), columns(std::move(columns)), earlier(std::move(earlier)), defaults(std::move(defaults)) {}

  std::string name;
  std::vector<std::string> columns;
  std::vector<std::vector<std::string>> earlier;
  std::map<std::string, std::string> defaults;
};

struct TableFile {
  std::string path;
  std::vector<Section> sections;

  const Section* find(const std::string& name) const;
};

TableFile read_table_file(const std::string& path, const std::string& format,
                          const std::vector<SectionFormat>& formats);

// Typed access to one row, with errors that name the file and line
class RowReader {
 public:
  RowReader(const std::string& path, const Row& row) : path_(path), row_(row) {}

  const std::string& text(size_t column) const { return row_.fields.at(column); }
  double number(size_t column) const;
  long long integer(size_t column) const;
  std::vector<std::string> list(size_t column) const;
  std::string name(size_t column) const;
  [[noreturn]] void fail(const std::string& what) const;
  int line() const { return row_.line; }

 private:
  const std::string& path_;
  const Row& row_;
};

bool parse_number(const std::string& text, double& value);
bool parse_integer(const std::string& text, long long& value);
bool valid_name(const std::string& name);

std::string format_number(double value);
std::string join(const std::vector<std::string>& items, const std::string& separator);
std::vector<std::string> split(const std::string& text, char separator);

class TableWriter {
 public:
  TableWriter(std::ostream& out, const std::string& format);
  void section(const SectionFormat& format);
  void row(const std::vector<std::string>& fields);

 private:
  std::ostream& out_;
  size_t columns_ = 0;
};

}  // namespace ladysmith
