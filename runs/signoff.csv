name,figure,value
hdmc,power_mw,91.0116
