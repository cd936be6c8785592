#include <tcl.h>

#include <sstream>
#include <string>
#include <vector>

#include "commands.hpp"

namespace {

int core_command(ClientData, Tcl_Interp* interp, int objc, Tcl_Obj* const objv[]) {
  std::vector<std::string> arguments;
  for (int i = 1; i < objc; ++i) arguments.emplace_back(Tcl_GetString(objv[i]));
  std::ostringstream out, err;
  const int status = ladysmith::run_command(arguments, out, err);
  std::string text = status == 0 ? out.str() : out.str() + err.str();
  while (!text.empty() && text.back() == '\n') text.pop_back();
  Tcl_SetObjResult(interp, Tcl_NewStringObj(text.c_str(), static_cast<int>(text.size())));
  if (status == 0) return TCL_OK;
  Tcl_SetErrorCode(interp, "LADYSMITH", status == 1 ? "CHECK" : "INPUT", nullptr);
  return TCL_ERROR;
}

}  // namespace

extern "C" __attribute__((visibility("default"))) int Ladysmith_Init(Tcl_Interp* interp) {
  if (!Tcl_InitStubs(interp, "8.6", 0)) return TCL_ERROR;
  if (!Tcl_FindNamespace(interp, "::ladysmith", nullptr, 0) &&
      !Tcl_CreateNamespace(interp, "::ladysmith", nullptr, nullptr)) {
    return TCL_ERROR;
  }
  Tcl_CreateObjCommand(interp, "::ladysmith::core", core_command, nullptr, nullptr);
  return Tcl_PkgProvide(interp, "Ladysmith", "1.0");
}
