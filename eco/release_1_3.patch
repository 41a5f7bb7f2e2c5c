Release 1.3 form of the RTL, as a reverse patch on the current files. Make
applies it to a copy of the whole design in build/, from which every older
release and the 1.25 GHz grade are synthesized and laid out, and release
1.2's patch applies on that copy. Release 1.4 shares this RTL. The hunks
are written by 'make release-1.3-patch' from the RTL of release 1.4.
