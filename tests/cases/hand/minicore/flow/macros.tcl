# minicore macro placement
place_macro -macro_name u_sram -location {20.088 8.64} -orientation R0
