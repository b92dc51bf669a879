# place and route
PNR = laypnr -no_splash -exit
