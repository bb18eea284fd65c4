// Small fixed-size matrices for the double-precision fit.
#pragma once

#include <array>
#include <cmath>
#include <stdexcept>

namespace vtx {

template <int Rows, int Cols>
struct Matrix {
    std::array<std::array<double, Cols>, Rows> a{};

    double& operator()(int i, int j) { return a[i][j]; }
    double operator()(int i, int j) const { return a[i][j]; }
};

template <int N>
using Vector = Matrix<N, 1>;

using Vec2 = Vector<2>;
using Vec3 = Vector<3>;
using Mat2 = Matrix<2, 2>;
using Mat3 = Matrix<3, 3>;
using Mat5 = Matrix<5, 5>;

template <int R, int K, int C>
Matrix<R, C> operator*(const Matrix<R, K>& lhs, const Matrix<K, C>& rhs)
{
    Matrix<R, C> out;
    for (int i = 0; i < R; ++i)
        for (int j = 0; j < C; ++j) {
            double sum = 0.0;
            for (int k = 0; k < K; ++k)
                sum += lhs(i, k) * rhs(k, j);
            out(i, j) = sum;
        }
    return out;
}

template <int R, int C>
Matrix<R, C> operator+(Matrix<R, C> lhs, const Matrix<R, C>& rhs)
{
    for (int i = 0; i < R; ++i)
        for (int j = 0; j < C; ++j)
            lhs(i, j) += rhs(i, j);
    return lhs;
}

template <int R, int C>
Matrix<R, C> operator-(Matrix<R, C> lhs, const Matrix<R, C>& rhs)
{
    for (int i = 0; i < R; ++i)
        for (int j = 0; j < C; ++j)
            lhs(i, j) -= rhs(i, j);
    return lhs;
}

template <int R, int C>
Matrix<R, C> operator*(double scale, Matrix<R, C> m)
{
    for (int i = 0; i < R; ++i)
        for (int j = 0; j < C; ++j)
            m(i, j) *= scale;
    return m;
}

template <int R, int C>
Matrix<C, R> transpose(const Matrix<R, C>& m)
{
    Matrix<C, R> out;
    for (int i = 0; i < R; ++i)
        for (int j = 0; j < C; ++j)
            out(j, i) = m(i, j);
    return out;
}

inline double determinant(const Mat2& m) { return m(0, 0) * m(1, 1) - m(0, 1) * m(1, 0); }

inline Mat2 adjugate(const Mat2& m)
{
    Mat2 out;
    out(0, 0) = m(1, 1);
    out(0, 1) = -m(0, 1);
    out(1, 0) = -m(1, 0);
    out(1, 1) = m(0, 0);
    return out;
}

inline Mat2 inverse(const Mat2& m) { return (1.0 / determinant(m)) * adjugate(m); }

// Throws when the matrix is not positive definite, which is how the resolution table is checked.
template <int N>
Matrix<N, N> cholesky(const Matrix<N, N>& m)
{
    Matrix<N, N> l;
    for (int j = 0; j < N; ++j) {
        double diagonal = m(j, j);
        for (int k = 0; k < j; ++k)
            diagonal -= l(j, k) * l(j, k);
        if (!(diagonal > 0.0))
            throw std::runtime_error("matrix is not positive definite");
        l(j, j) = std::sqrt(diagonal);
        for (int i = j + 1; i < N; ++i) {
            double sum = m(i, j);
            for (int k = 0; k < j; ++k)
                sum -= l(i, k) * l(j, k);
            l(i, j) = sum / l(j, j);
        }
    }
    return l;
}

}  // namespace vtx
